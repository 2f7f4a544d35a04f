#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

import def_components

LIMIT_PCT = 10.0                        # percent of the standard-cell area
HOLD_BUFFER = re.compile(r"^hold\d+$")  # the names that repair_timing -hold gives its buffers
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")  # the kit's buffers in each flavour
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"hold_buffer_share: FAIL: {message}")
    sys.exit(1)


# CELL SIZES
def sizes(lefs):
    areas = {}
    for lef in lefs:
        try:
            text = lef.read_text()
        except OSError as error:
            fail(f"cannot read {error.filename}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.M | re.S):
            if not re.search(r"^\s*CLASS\s+CORE\b", body, flags=re.M):
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
            if not size:
                fail(f"{lef}: no SIZE for {name}")
            areas[name] = float(size.group(1)) * float(size.group(2))
    if not areas:
        fail("no standard cells in the LEF files")
    return areas


# DEF COMPONENTS
def components(path):
    try:
        cells = def_components.components(path)
    except def_components.DefError as error:
        fail(str(error))
    return {name: cell[0] for name, cell in cells.items()}


parser = argparse.ArgumentParser(description="Hold-buffer area as a share of the standard-cell area of a routed DEF.")
parser.add_argument("design", help="routed DEF (B0's, or A0's alone)")
parser.add_argument("--a0", help="A0's routed DEF, to split the hold buffers into A0's and the ECO's")
args = parser.parse_args()

platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef"))
if not lefs:
    fail(f"no ASAP7 cell LEF under {platform}")
areas = sizes(lefs)
cells = components(args.design)

# AREAS
# Standard cells are the kit's core cells with a function, so taps and fill are left out.
cell_area = 0.0
hold_area = 0.0
holds = []
for name, master in cells.items():
    # A hold name on anything but a sized buffer of the kit fails, since the name then no longer tells a hold
    # buffer and its area would be miscounted or left out.
    if HOLD_BUFFER.match(name) and (master not in areas or not BUFFER.match(master)):
        fail(f"{args.design}: {name} has a hold buffer's name but its master {master} is not a buffer of the kit")
    if master not in areas or PHYSICAL.match(master):
        continue
    cell_area += areas[master]
    if HOLD_BUFFER.match(name):
        hold_area += areas[master]
        holds.append(name)
if cell_area == 0:
    fail(f"{args.design}: no standard cells")
share = 100.0 * hold_area / cell_area
print(f"hold_buffer_share: {len(holds)} hold buffers, {hold_area:.1f} of {cell_area:.1f} um2 of standard cells "
      f"({share:.2f}%, limit {LIMIT_PCT}%)")
if args.a0:
    earlier = components(args.a0)
    added = [name for name in holds if name not in earlier]
    added_area = sum(areas[cells[name]] for name in added)
    print(f"hold_buffer_share: {len(holds) - len(added)} of them from A0, {len(added)} added by the ECO "
          f"({added_area:.1f} um2)")
if share >= LIMIT_PCT:
    fail(f"{share:.2f}% of the standard-cell area in hold buffers, limit under {LIMIT_PCT}%")
print("hold_buffer_share: PASS")
