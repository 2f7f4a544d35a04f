"""Pin map of a block from its DEF: for each port bus or scalar, the edge, layer, span along the edge and pin
count, as a reStructuredText table. The signal pins must all lie on the die's edge; supply pins are listed
apart. Fails on a DEF without DIEAREA, UNITS or a PINS section, on a count that differs from the declared one,
and on a signal pin off the edge.

    python3 scripts/pin_map.py build/flow/final.def > table.rst
"""
import re
import sys

PIN = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")


def fail(message):
    print(f"pin_map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    units = die = None
    declared = None
    pins = []
    statement = ""
    in_pins = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            match = re.match(r"^PINS (\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
                in_pins = True
                continue
            if not in_pins:
                continue
            if line.startswith("END PINS"):
                in_pins = False
                break
            statement = f"{statement} {line}".strip() if statement else line
            if not statement.endswith(";"):
                continue
            pins.append(statement)
            statement = ""
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if declared is None or in_pins:
        fail(f"{path} has no complete PINS section")
    if len(pins) != declared:
        fail(f"{path} declares {declared} pins and holds {len(pins)}")
    return units, die, pins


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_map.py FINAL.def")
    units, die, statements = read_pins(sys.argv[1])
    x0, y0, x1, y1 = die
    groups = {}
    supplies = []
    for statement in statements:
        match = PIN.match(statement)
        if not match:
            fail(f"unparsed pin statement: {statement[:80]}")
        name, rest = match.group(1), match.group(3)
        if "USE POWER" in rest or "USE GROUND" in rest:
            supplies.append(name)
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"DIRECTION (\S+)", rest)
        if not layer or not place or not direction:
            fail(f"pin {name} lacks a layer, a place or a direction")
        x, y = int(place.group(1)), int(place.group(2))
        lx0, ly0, lx1, ly1 = (int(value) for value in layer.groups()[1:])
        if x + lx0 <= x0:
            edge, along = "west", y
        elif x + lx1 >= x1:
            edge, along = "east", y
        elif y + ly0 <= y0:
            edge, along = "south", x
        elif y + ly1 >= y1:
            edge, along = "north", x
        else:
            fail(f"signal pin {name} at ({x}, {y}) is not on the die's edge")
        bus = re.sub(r"\[\d+\]$", "", name)
        group = groups.setdefault(bus, {"edge": set(), "layer": set(), "dir": direction.group(1),
                                        "along": [], "count": 0})
        group["edge"].add(edge)
        group["layer"].add(layer.group(1))
        group["along"].append(along)
        group["count"] += 1
    order = {"west": 0, "north": 1, "south": 2, "east": 3}
    rows = []
    for bus, group in groups.items():
        edge = "/".join(sorted(group["edge"], key=order.get))
        low, high = min(group["along"]) / units, max(group["along"]) / units
        rows.append((order[sorted(group["edge"], key=order.get)[0]], low, bus, edge, group["dir"].lower(),
                     group["count"], "/".join(sorted(group["layer"])), f"{low:.3f} to {high:.3f}"))
    rows.sort()
    header = ("edge", "port", "dir", "pins", "layer", "span along the edge (um)")
    table = [(row[3], f"``{row[2]}``", row[4], str(row[5]), row[6], row[7]) for row in rows]
    widths = [max(len(header[i]), *(len(row[i]) for row in table)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    for row in table:
        print("  ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    print(rule)
    print()
    print(f"{sum(group['count'] for group in groups.values())} signal pins; supply pins "
          f"{', '.join(sorted(supplies))}; die {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um.")


if __name__ == "__main__":
    main()
