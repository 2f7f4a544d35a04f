#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import sys
import time

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ONE_VALUE = {"USE", "SOURCE", "WEIGHT", "XTALK", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "FREQUENCY", "ORIGINAL"}
KEYWORDS = {"(", ")", "+", ";", "NEW", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUPPLY = {"POWER", "GROUND"}
SHOWN = 5                               # names given with a failure


class DefError(Exception):
    pass


def say(text, report=None):
    line = f"compare_wires: {text}"
    print(line, flush=True)
    if report is not None:
        report.append(line)


# VERDICT
# The report is written on every run, failed ones too, so that no earlier report stands in for this one.
def finish(failed, report, path, details=()):
    verdict = f"FAIL: {'; '.join(failed)}" if failed else "PASS"
    if path:
        try:
            with open(path, "w") as handle:
                handle.writelines(f"{line}\n" for line in report)
                for label, items in details:
                    handle.writelines(f"{label}: {name}\n" for name in items)
                handle.write(f"compare_wires: {verdict}\n")
        except OSError as error:
            failed = failed + [f"cannot write {error.filename}: {error.strerror}"]
            verdict = f"FAIL: {'; '.join(failed)}"
    say(verdict)
    sys.exit(1 if failed else 0)


def names(items):
    items = sorted(items)
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


# ROUTING SHAPES
# One path after another, each from its layer name to the next NEW. A point written with '*' takes the previous
# point's coordinate. A wire that goes on past a via is keyed by its layer and that via, since the via's other
# layer is in the LEF and not in the DEF.
def route_shapes(tokens, start, end, net_rule, shapes):
    layer = tokens[start]
    if layer in KEYWORDS or layer[0].isdigit() or layer[0] == "-":
        raise ValueError(f"no layer after {tokens[start - 1]}")
    rule, style, point, mask, virtual = net_rule, None, None, None, False
    index = start + 1
    while index < end:
        token = tokens[index]
        if token == "(":
            if tokens[index + 3] == ")":
                x, y, ext = tokens[index + 1], tokens[index + 2], -1
                index += 4
            elif tokens[index + 4] == ")":
                x, y, ext = tokens[index + 1], tokens[index + 2], int(tokens[index + 3])
                index += 5
            else:
                raise ValueError("point with more than three values")
            if point is None and "*" in (x, y):
                raise ValueError("'*' in the first point of a path")
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            new = (x, y, ext)
            if virtual:
                shapes.append(("virtual", layer, point, new))
            elif point is not None:
                low, high = (point, new) if point <= new else (new, point)
                shapes.append(("wire", layer, rule, style, mask, low, high))
            point, mask, virtual = new, None, False
        elif token == "NEW":
            layer = tokens[index + 1]
            if layer in KEYWORDS or mask is not None or virtual:
                raise ValueError("NEW without a layer, or after MASK or VIRTUAL")
            rule, style, point = net_rule, None, None
            index += 2
        elif token == "MASK":
            mask = tokens[index + 1]
            if not mask.isdigit():
                raise ValueError(f"MASK {mask}")
            index += 2
        elif token in ("TAPER", "TAPERRULE", "STYLE"):
            if point is not None:
                raise ValueError(f"{token} after the first point of a path")
            if token == "TAPER":
                rule = None
                index += 1
            else:
                if tokens[index + 1] in KEYWORDS:
                    raise ValueError(f"{token} without a value")
                if token == "TAPERRULE":
                    rule = tokens[index + 1]
                else:
                    style = int(tokens[index + 1])
                index += 2
        elif token == "VIRTUAL":
            if point is None or tokens[index + 1] != "(":
                raise ValueError("VIRTUAL without a point")
            virtual = True
            index += 1
        elif token == "RECT":
            index += 1
            if tokens[index] == "MASK":
                mask = tokens[index + 1]
                index += 2
            if tokens[index] != "(" or tokens[index + 5] != ")":
                raise ValueError("RECT without four values")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1:index + 5])
            x, y = point[0], point[1]
            shapes.append(("rect", layer, mask, min(x + dx1, x + dx2), min(y + dy1, y + dy2),
                           max(x + dx1, x + dx2), max(y + dy1, y + dy2)))
            mask = None
            index += 6
        elif token in KEYWORDS or token[0].isdigit() or token[0] == "-" or point is None or virtual:
            raise ValueError(f"unexpected {token}")
        else:
            orientation = None
            index += 1
            if index < end and tokens[index] in ORIENTATIONS:
                orientation = tokens[index]
                index += 1
            shapes.append(("via", token, orientation, mask, point[0], point[1]))
            layer = f"{layer}/{token}"
            point, mask = (point[0], point[1], -1), None
    if mask is not None or virtual:
        raise ValueError("routing ends on MASK or VIRTUAL")


# NET STATEMENT
# Name, pins, use and shapes of one net. Any option that is not read here makes the statement unparsed.
def parse_net(text):
    tokens = text.replace(")MASK", ") MASK").split()
    if tokens[-1] != ";":
        tokens[-1] = tokens[-1][:-1]
        tokens.append(";")
    if tokens[0] != "-" or tokens[1] in KEYWORDS:
        raise ValueError("no net name")
    name = tokens[1]
    pins = []
    index = 2
    while tokens[index] == "(":
        pins.append((tokens[index + 1], tokens[index + 2]))
        if tokens[index + 3] == ")":
            index += 4
        elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            index += 6
        else:
            raise ValueError("pin without its closing parenthesis")
    use, rule = "SIGNAL", None
    routes = []
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise ValueError(f"unexpected {tokens[index]}")
        key = tokens[index + 1]
        if key in ROUTING or key == "PROPERTY":
            end = index + 2
            while tokens[end] not in ("+", ";"):
                end += 1
            if end == index + 2:
                raise ValueError(f"{key} without a value")
            if key != "PROPERTY":
                routes.append((index + 2, end))
            index = end
        elif key in ONE_VALUE:
            value = tokens[index + 2]
            if value in KEYWORDS:
                raise ValueError(f"{key} without a value")
            if key == "USE":
                use = value
            elif key == "NONDEFAULTRULE":
                rule = value
            index += 3
        elif key == "FIXEDBUMP":
            index += 2
        else:
            raise ValueError(f"option + {key}")
    shapes = []
    for start, end in routes:
        route_shapes(tokens, start, end, rule, shapes)
    return name, use, pins, shapes


# NETS SECTION
# Each net is kept as a hash of its shapes, counted as a multiset, so the order of paths and shapes does not
# matter. The shapes themselves are kept for clock nets only, to name what changed.
def read_nets(path):
    started = time.monotonic()
    nets = {}
    clock_shapes = {}
    declared = None
    parts = []
    try:
        with open(path) as handle:
            for line in handle:
                if declared is None:
                    if line.lstrip().startswith("NETS "):
                        fields = line.split()
                        if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                            raise DefError(f"{path}: unparsed section header: {line.strip()}")
                        declared = int(fields[1])
                    continue
                stripped = line.strip()
                if stripped.startswith("END NETS"):
                    if parts:
                        raise DefError(f"{path}: END NETS inside a net statement: {' '.join(parts)[:160]}")
                    break
                if not stripped or (not parts and stripped.startswith("#")):
                    continue
                parts.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(parts)
                parts = []
                try:
                    name, use, pins, shapes = parse_net(text)
                except (IndexError, ValueError, TypeError) as error:
                    raise DefError(f"{path}: unparsed net statement ({error}): {text[:160]}")
                if name in nets:
                    raise DefError(f"{path}: net {name} appears twice")
                counted = collections.Counter(shapes)
                nets[name] = (use, len(pins), hash(tuple(sorted(pins))), hash(frozenset(counted.items())),
                              len(shapes))
                if use == "CLOCK":
                    clock_shapes[name] = counted
            else:
                if declared is None:
                    raise DefError(f"{path}: no NETS section")
                raise DefError(f"{path}: no END NETS after {len(nets)} nets"
                               + (f", last statement unfinished: {' '.join(parts)[:160]}" if parts else ""))
    except OSError as error:
        raise DefError(f"cannot read {error.filename}: {error.strerror}")
    if len(nets) != declared:
        raise DefError(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets, clock_shapes, time.monotonic() - started


def shape_text(shape):
    def point(value):
        return f"( {value[0]} {value[1]}{'' if value[2] < 0 else f' {value[2]}'} )"
    kind = shape[0]
    if kind == "wire":
        _, layer, rule, style, mask, low, high = shape
        extras = "".join(f" {label} {value}" for label, value in (("rule", rule), ("style", style), ("mask", mask))
                         if value is not None)
        return f"{layer}{extras} {point(low)} {point(high)}"
    if kind == "via":
        _, name, orientation, mask, x, y = shape
        return f"{name}{f' {orientation}' if orientation else ''}{f' mask {mask}' if mask else ''} at ( {x} {y} )"
    if kind == "rect":
        _, layer, mask, x1, y1, x2, y2 = shape
        return f"{layer}{f' mask {mask}' if mask else ''} rect ( {x1} {y1} ) ( {x2} {y2} )"
    return f"{shape[1]} virtual {point(shape[2])} {point(shape[3])}"


# CLOCK LATENCY
# Lines of scripts/clock_latency_diff.tcl: kind, clock, pin and arrival in ps, then a total line whose counts
# must agree, so that a cut file fails.
def read_latencies(path):
    pins = {}
    total = None
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if total is not None:
                    raise DefError(f"{path}: line after the total: {line.strip()}")
                try:
                    if fields[0] == "total" and len(fields) == 3:
                        total = (int(fields[1]), int(fields[2]))
                        continue
                    if fields[0] not in ("register", "macro") or len(fields) != 4:
                        raise ValueError
                    key = (fields[0], fields[1], fields[2])
                    if key in pins:
                        raise DefError(f"{path}: pin {fields[2]} appears twice")
                    pins[key] = float(fields[3])
                except ValueError:
                    raise DefError(f"{path}: unparsed line: {line.strip()}")
    except OSError as error:
        raise DefError(f"cannot read {error.filename}: {error.strerror}")
    counts = tuple(sum(key[0] == kind for key in pins) for kind in ("register", "macro"))
    if total is None:
        raise DefError(f"{path}: no total line, so the file is cut short")
    if total != counts:
        raise DefError(f"{path}: {counts[0]} register and {counts[1]} macro pins read, the total line says "
                       f"{total[0]} and {total[1]}")
    return pins


def compare_latencies(a0_path, b0_path, report):
    try:
        before = read_latencies(a0_path)
        after = read_latencies(b0_path)
    except DefError as error:
        return [str(error)]
    failed = []
    for kind, label in (("register", "register clock pins"), ("macro", "SRAM clock pins")):
        common = [key for key in before if key[0] == kind and key in after]
        only_a0 = sum(key[0] == kind and key not in after for key in before)
        only_b0 = sum(key[0] == kind and key not in before for key in after)
        if not common:
            say(f"clock latency: no {label} in both files", report)
            if kind == "register":
                failed.append(f"no register clock pins to compare in {a0_path} and {b0_path}")
            continue
        worst = max(common, key=lambda key: abs(after[key] - before[key]))
        say(f"clock latency at {len(common)} {label} in both ({only_a0} only in A0, {only_b0} only in B0): "
            f"largest difference {after[worst] - before[worst]:+.1f} ps at {worst[2]} ({worst[1]}, "
            f"A0 {before[worst]:.1f} ps, B0 {after[worst]:.1f} ps)", report)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Wires of A0 that B0 keeps, net by net, from both routed DEFs.")
    parser.add_argument("a0_def", help="A0's routed DEF")
    parser.add_argument("b0_def", help="B0's routed DEF")
    parser.add_argument("--report", help="file for the full lists of nets")
    parser.add_argument("--latency", nargs=2, metavar=("A0_TXT", "B0_TXT"),
                        help="clock arrivals of scripts/clock_latency_diff.tcl on A0 and on B0")
    args = parser.parse_args()
    report = []

    # The two files are read side by side, one process each.
    with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(read_nets, path) for path in (args.a0_def, args.b0_def)]
        try:
            (before, before_clock, before_time), (after, after_clock, after_time) = [job.result() for job in jobs]
        except DefError as error:
            finish([str(error)], report, args.report)
    for label, path, nets, seconds in (("A0", args.a0_def, before, before_time),
                                       ("B0", args.b0_def, after, after_time)):
        clocks = sum(net[0] == "CLOCK" for net in nets.values())
        say(f"{label} {path}: {len(nets)} nets, {clocks} of them clock nets, read in {seconds:.1f} s", report)

    failed = []
    details = []

    # CLOCK NETS
    clock_a0 = {name for name, net in before.items() if net[0] == "CLOCK"}
    clock_b0 = {name for name, net in after.items() if net[0] == "CLOCK"}
    clock_both = sorted(clock_a0 & clock_b0)
    clock_only_a0 = sorted(clock_a0 - after.keys())
    clock_only_b0 = sorted(clock_b0 - before.keys())
    use_changed = sorted((clock_a0 ^ clock_b0) & before.keys() & after.keys())
    clock_differ = [name for name in clock_both if before[name][3] != after[name][3]]
    say(f"clock nets in both: {len(clock_both)}, wires differ on {len(clock_differ)}", report)
    say(f"clock nets only in A0: {len(clock_only_a0)}, only in B0: {len(clock_only_b0)}, "
        f"clock in one and not the other: {len(use_changed)}", report)
    if not clock_both:
        failed.append("no clock net in both databases")
    if clock_differ:
        failed.append(f"wires of {len(clock_differ)} of {len(clock_both)} clock nets differ ({names(clock_differ)})")
        for name in clock_differ[:SHOWN]:
            gone = before_clock[name] - after_clock[name]
            new = after_clock[name] - before_clock[name]
            text = f"clock net {name}: {sum(gone.values())} shapes only in A0, {sum(new.values())} only in B0"
            if gone:
                text += f", first only in A0: {shape_text(min(gone, key=shape_text))}"
            if new:
                text += f", first only in B0: {shape_text(min(new, key=shape_text))}"
            say(text, report)
    if clock_only_a0 or clock_only_b0:
        failed.append(f"clock nets not in both ({names(clock_only_a0 + clock_only_b0)})")
    if use_changed:
        failed.append(f"nets that are clock nets in one database only ({names(use_changed)})")
    details += [("clock net whose wires differ", clock_differ), ("clock net only in A0", clock_only_a0),
                ("clock net only in B0", clock_only_b0), ("clock in one database only", use_changed)]

    # SIGNAL NETS
    supplies = sorted(name for name, net in after.items() if net[0] in SUPPLY)
    signal_both = [name for name in before.keys() & after.keys()
                   if name not in clock_a0 and name not in clock_b0
                   and before[name][0] not in SUPPLY and after[name][0] not in SUPPLY]
    same_pins = [name for name in signal_both if before[name][1:3] == after[name][1:3]]
    signal_differ = sorted(name for name in signal_both if before[name][3] != after[name][3])
    same_pins_differ = [name for name in same_pins if before[name][3] != after[name][3]]
    say(f"signal nets in both: {len(signal_both)}, wires differ on {len(signal_differ)} "
        f"({100.0 * len(signal_differ) / max(len(signal_both), 1):.2f}%)", report)
    say(f"signal nets with the same pins in both: {len(same_pins)}, wires differ on {len(same_pins_differ)} "
        f"({100.0 * len(same_pins_differ) / max(len(same_pins), 1):.2f}%)", report)
    details.append(("signal net whose wires differ", signal_differ))

    # NEW, REMOVED AND UNROUTED NETS
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    say(f"nets only in B0 (new): {len(added)}, only in A0 (removed): {len(removed)}"
        + (f" ({names(removed)})" if removed else ""), report)
    unrouted = sorted(name for name, net in after.items() if net[4] == 0 and net[0] not in SUPPLY)
    open_nets = [name for name in unrouted if after[name][1] >= 2]
    say(f"B0 nets without wires: {len(unrouted)}, {len(open_nets)} of them with two or more pins; "
        f"{len(supplies)} supply nets in NETS left out", report)
    if open_nets:
        failed.append(f"{len(open_nets)} B0 nets with two or more pins have no wires ({names(open_nets)})")
    details += [("net only in B0", added), ("net only in A0", removed), ("B0 net without wires", unrouted)]

    if args.latency:
        failed += compare_latencies(args.latency[0], args.latency[1], report)

    finish(failed, report, args.report, details)


if __name__ == "__main__":
    main()
