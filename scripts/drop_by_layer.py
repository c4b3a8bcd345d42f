#!/usr/bin/env python3
"""Share of the static drop that each metal layer of the supply grid takes.

The drop analysis writes the current of every grid segment (ir/NET.current.csv). The loss on a layer is the
sum of current squared times resistance over its segments, from the layer's sheet resistance and the width of
its straps in the DEF, and the loss over the net's total current is that layer's share of the
current-weighted mean drop.

    drop_by_layer.py --current ir/VDD.current.csv --def 6_final.def --net VDD --amps 0.341 \
        --ohms M1=1.268,M2=0.832,...

Each segment takes the width of the strap that it lies on, so a layer may have straps of several widths. The
script fails on a segment of M1, M2 or M5 and above that lies on no strap of the DEF, on a layer without a
sheet resistance, and on a line that it can't read.
"""

import argparse
import bisect
import csv
import re
import sys


def strap_widths(path, net):
    """Drawn width of each of the net's special wires, in um, by layer and centre line."""
    widths = {}
    units = None
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                current = found.group(1)
                continue
            if current != net:
                continue
            # a via's entry has no width
            pattern = r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)"
            for layer, width, x1, y1, x2, y2 in re.findall(pattern, line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if int(width) == 0 or (x1 != x2) == (y1 != y2):
                    continue
                if y1 == y2:
                    key = (layer, "y", int(y1))
                    span = sorted((int(x1), int(x2)))
                else:
                    key = (layer, "x", int(x1))
                    span = sorted((int(y1), int(y2)))
                widths.setdefault(key, []).append((span[0], span[1], int(width) / units))
    if units is None:
        sys.exit(f"{path}: no UNITS")
    return widths, units


def strap_index(widths, units):
    """{(layer, direction): (sorted centres, their straps, widest half width)} for quick lookup."""
    index = {}
    for (layer, direction, centre), straps in widths.items():
        for first, last, width in straps:
            index.setdefault((layer, direction), []).append((centre, first, last, width))
    for key, straps in index.items():
        straps.sort()
        index[key] = ([strap[0] for strap in straps], straps, max(strap[3] for strap in straps) * units / 2 + 1)
    return index


def width_of(index, units, layer, start, end):
    """Width of the strap whose outline holds a segment of the drop analysis, or None. A wide strap is
    meshed across its width too, so a segment may run across the strap."""
    points = [tuple(round(value * units) for value in point) for point in (start, end)]
    for direction, along, across in (("y", 0, 1), ("x", 1, 0)):
        if (layer, direction) not in index:
            continue
        centres, straps, reach = index[(layer, direction)]
        middle = (points[0][across] + points[1][across]) / 2
        for position in range(bisect.bisect_left(centres, middle - reach), bisect.bisect_right(centres, middle + reach)):
            centre, first, last, width = straps[position]
            half = width * units / 2 + 1
            if all(first - 1 <= point[along] <= last + 1 and abs(point[across] - centre) <= half for point in points):
                return width
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--current", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--amps", type=float, required=True, help="the net's total current")
    parser.add_argument("--ohms", required=True, help="sheet resistance of each metal layer, LAYER=OHMS,...")
    args = parser.parse_args()

    ohms = {}
    for item in args.ohms.split(","):
        layer, value = item.split("=")
        ohms[layer] = float(value)
    widths, units = strap_widths(args.def_file, args.net)
    index = strap_index(widths, units)

    loss = {}
    unmatched = {}
    with open(args.current) as handle:
        rows = csv.reader(handle)
        next(rows)
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                sys.exit(f"{args.current}:{number}: unreadable line")
            if row[0] != row[3]:
                continue
            layer = row[0]
            start, end = (float(row[1]), float(row[2])), (float(row[4]), float(row[5]))
            length = abs(start[0] - end[0]) + abs(start[1] - end[1])
            width = width_of(index, units, layer, start, end)
            if width is None:
                unmatched[layer] = unmatched.get(layer, 0) + 1
                continue
            loss.setdefault(layer, [0.0, set()])
            loss[layer][0] += float(row[6]) ** 2 * length / width
            loss[layer][1].add(width)

    total = 0.0
    lines = []
    for layer in sorted(set(loss) | set(unmatched)):
        if layer in unmatched and layer not in ("M3", "M4"):
            sys.exit(f"{layer}: {unmatched[layer]} segments of {args.net} lie on no strap of the DEF")
        if layer not in loss:
            lines.append(f"{layer:4s}   not counted: no straps of the net, only cell and macro pins")
            continue
        if layer not in ohms:
            sys.exit(f"no sheet resistance for {layer}")
        watts = loss[layer][0] * ohms[layer]
        total += watts
        shown = " and ".join(f"{width:g}" for width in sorted(loss[layer][1]))
        lines.append(f"{layer:4s} {1e3 * watts / args.amps:6.1f} mV  (width {shown} um)")
    print(f"{args.net}: share of the current-weighted mean drop by layer, at {args.amps:g} A")
    print("\n".join(lines))
    print(f"all  {1e3 * total / args.amps:6.1f} mV")


if __name__ == "__main__":
    main()
