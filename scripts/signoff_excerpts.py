#!/usr/bin/env python3
"""Short excerpts of a whole sign-off run for runs/: the verdict lines of its log and the items of its slack,
electrical and clocks checks from its report.json. A missing file, a missing check or a run without a verdict
line fails.

Usage: python3 scripts/signoff_excerpts.py TITLE LOG REPORT_JSON [--items N]
"""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("title")
parser.add_argument("log")
parser.add_argument("report")
parser.add_argument("--items", type=int, default=40, help="items of each check, first ones")
args = parser.parse_args()

try:
    log = open(args.log, encoding="utf-8").read().splitlines()
    report = json.load(open(args.report, encoding="utf-8"))
except (OSError, ValueError) as error:
    sys.exit(f"signoff_excerpts: FAIL, {error}")

verdict_lines = [line for line in log if re.match(r"^(PASS|FAIL|N/A|OPEN) +\S+ ", line)
                 or line.startswith("figures:") or line.startswith("SIGNOFF ")]
if not any(line.startswith("SIGNOFF ") for line in verdict_lines):
    sys.exit(f"signoff_excerpts: FAIL, no SIGNOFF line in {args.log}")

print(f"{args.title}: excerpts written by scripts/signoff_excerpts.py from {args.log} (the verdict lines) and "
      f"{args.report} (the first {args.items} items of the slack, electrical and clocks checks).")
print()
print("\n".join(verdict_lines))
print()
for name in ("slack", "electrical", "clocks"):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict) or "items" not in check:
        sys.exit(f"signoff_excerpts: FAIL, no {name} check in {args.report}")
    for item in check["items"][:args.items]:
        print(f"{name} {item['name']} {item['status']} {item['text']}")
