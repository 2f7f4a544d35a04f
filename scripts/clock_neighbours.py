#!/usr/bin/env python3
"""Wires of other nets closer to a clock net's non-default-rule wire than the rule's spacing, from a routed DEF.

The tree builder gives the upper clock nets a rule of double spacing. A wire segment of such a net that
carries the rule (not a taper at a pin) must keep the rule's spacing from every other net's wire segment on
its layer. This script measures, layer by layer, the parallel run of other nets' segments that come closer:
on route-i it is 0. Patches and via pads are left out; only wire segments are compared.
"""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_wires  # noqa: E402  (the DEF routing parser)

BUCKET = 2000                           # dbu


class InputError(Exception):
    pass


# Default wire width of each routing layer, from the technology LEF.
def lef_widths(path):
    widths, layer, routing = {}, None, False
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.replace(";", " ; ").split()
                if not fields:
                    continue
                if fields[0] == "DATABASE" and len(fields) >= 3 and fields[1] == "MICRONS":
                    units = int(fields[2])
                elif fields[0] == "LAYER" and len(fields) == 2:
                    layer, routing = fields[1], False
                elif layer and fields[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                elif layer and routing and fields[0] == "WIDTH" and layer not in widths:
                    widths[layer] = float(fields[1])
                elif layer and fields[:2] == ["END", layer]:
                    layer = None
    except OSError as error:
        raise InputError(f"cannot read {error.filename}: {error.strerror}")
    if not widths:
        raise InputError(f"{path}: no routing layer with a WIDTH")
    return widths, units


# Non-default rules of the DEF: name -> layer -> (width, spacing) in dbu, and the DEF's units.
def def_rules(path):
    rules, units, current, inside = {}, None, None, False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            elif fields[0] == "NONDEFAULTRULES":
                inside = True
            elif inside and fields[:2] == ["END", "NONDEFAULTRULES"]:
                break
            elif inside and fields[0] == "-":
                current = rules.setdefault(fields[1], {})
            elif inside and fields[:2] == ["+", "LAYER"]:
                values = dict(zip(fields[3::2], fields[4::2]))
                if "WIDTH" not in values or "SPACING" not in values:
                    raise InputError(f"{path}: rule layer without WIDTH or SPACING: {line.strip()}")
                current[fields[2]] = (int(values["WIDTH"]), int(values["SPACING"]))
            elif fields[0] == "NETS":
                break
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return rules, units


def segment_box(layer, low, high, width):
    half = width // 2
    first = half if low[2] < 0 else low[2]
    last = half if high[2] < 0 else high[2]
    if low[1] == high[1]:
        return (low[0] - first, low[1] - half, high[0] + last, high[1] + half)
    if low[0] == high[0]:
        return (low[0] - half, low[1] - first, high[0] + half, high[1] + last)
    raise InputError(f"diagonal segment on {layer}: {low} {high}")


def read_segments(path, widths):
    nets = {}
    declared, parts = None, []
    with open(path) as handle:
        for line in handle:
            if declared is None:
                if line.lstrip().startswith("NETS "):
                    declared = int(line.split()[1])
                continue
            stripped = line.strip()
            if stripped.startswith("END NETS"):
                break
            if not stripped:
                continue
            parts.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(parts)
            parts = []
            try:
                name, use, pins, shapes = compare_wires.parse_net(text)
            except (IndexError, ValueError, TypeError) as error:
                raise InputError(f"{path}: unparsed net statement ({error}): {text[:160]}")
            tokens = text.split()
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
            boxes = []
            for shape in shapes:
                if shape[0] != "wire":
                    continue
                _, layer, seg_rule, style, mask, low, high = shape
                layer = layer.split("/")[0]
                if layer not in widths:
                    raise InputError(f"{path}: net {name}: layer {layer} has no width in the LEF")
                boxes.append((layer, seg_rule is not None and rule is not None,
                               segment_box(layer, low, high, widths[layer])))
            nets[name] = (rule, boxes)
        else:
            raise InputError(f"{path}: no NETS section or no END NETS")
    if declared is None or len(nets) != declared:
        raise InputError(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF, for the default wire widths")
    args = parser.parse_args()
    try:
        lef, lef_units = lef_widths(args.lef)
        rules, units = def_rules(args.def_file)
        if not rules:
            raise InputError(f"{args.def_file}: no non-default rule")
        widths = {layer: round(width * units) for layer, width in lef.items()}
        nets = read_segments(args.def_file, widths)
    except InputError as error:
        print(f"clock_neighbours: FAIL: {error}")
        return 1
    except OSError as error:
        print(f"clock_neighbours: FAIL: cannot read {error.filename}: {error.strerror}")
        return 1

    grid = collections.defaultdict(list)
    for name, (rule, boxes) in nets.items():
        for layer, ruled, box in boxes:
            for gx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for gy in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    grid[(layer, gx, gy)].append((name, box))
    run = collections.Counter()
    pairs = set()
    ruled_length = collections.Counter()
    for name, (rule, boxes) in nets.items():
        if rule is None:
            continue
        if rule not in rules:
            print(f"clock_neighbours: FAIL: net {name} names rule {rule}, which the DEF does not define")
            return 1
        for layer, ruled, box in boxes:
            if not ruled:
                continue
            if layer not in rules[rule]:
                print(f"clock_neighbours: FAIL: rule {rule} has no entry for {layer}")
                return 1
            spacing = rules[rule][layer][1]
            ruled_length[layer] += max(box[2] - box[0], box[3] - box[1])
            seen = set()
            for gx in range((box[0] - spacing) // BUCKET, (box[2] + spacing) // BUCKET + 1):
                for gy in range((box[1] - spacing) // BUCKET, (box[3] + spacing) // BUCKET + 1):
                    for other, near in grid.get((layer, gx, gy), ()):
                        if other == name or (other, near) in seen:
                            continue
                        seen.add((other, near))
                        across_x = min(box[2], near[2]) - max(box[0], near[0])
                        across_y = min(box[3], near[3]) - max(box[1], near[1])
                        if across_x > 0 and -spacing < across_y <= 0:
                            length = across_x
                        elif across_y > 0 and -spacing < across_x <= 0:
                            length = across_y
                        else:
                            continue
                        run[layer] += length
                        pairs.add((name, other))
    total = sum(run.values())
    for layer in sorted(ruled_length):
        print(f"clock_neighbours: {layer}: rule wires {ruled_length[layer] / units:.1f} um, "
              f"other nets closer than the rule's spacing over {run[layer] / units:.1f} um")
    print(f"clock_neighbours: {args.def_file}: {total / units:.1f} um of other nets' wires closer than the rule's "
          f"spacing to a rule wire, {len(pairs)} net pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
