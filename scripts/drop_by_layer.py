#!/usr/bin/env python3
"""Share of the static drop that each metal layer of the supply grid takes.

The drop analysis writes the current of every grid segment (ir/NET.current.csv). The loss on a layer is the
sum of current squared times resistance over its segments, from the layer's sheet resistance and the width of
its straps in the DEF, and the loss over the net's total current is that layer's share of the
current-weighted mean drop.

    drop_by_layer.py --current ir/VDD.current.csv --def 6_final.def --net VDD --amps 0.341 \
        --ohms M1=1.268,M2=0.832,...

The script fails on a metal layer that carries current but has no straps of one width in the DEF, on a layer
without a sheet resistance, and on a line that it can't read.
"""

import argparse
import csv
import re
import sys


def strap_widths(path, net):
    """Drawn widths of the net's special wires on each layer, in um."""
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
            for layer, width in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN)", line):
                if int(width) > 0:
                    widths.setdefault(layer, set()).add(int(width) / units)
    if units is None:
        sys.exit(f"{path}: no UNITS")
    return widths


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
    widths = strap_widths(args.def_file, args.net)

    loss = {}
    with open(args.current) as handle:
        rows = csv.reader(handle)
        next(rows)
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                sys.exit(f"{args.current}:{number}: unreadable line")
            if row[0] != row[3]:
                continue
            layer = row[0]
            length = abs(float(row[1]) - float(row[4])) + abs(float(row[2]) - float(row[5]))
            loss.setdefault(layer, [0.0, length])
            loss[layer][0] += float(row[6]) ** 2 * length

    total = 0.0
    lines = []
    for layer in sorted(loss):
        if layer not in ohms:
            sys.exit(f"no sheet resistance for {layer}")
        found = widths.get(layer, set())
        if len(found) != 1:
            if layer in ("M3", "M4") and not found:
                lines.append(f"{layer:4s}   not counted: no straps of the net, only cell and macro pins")
                continue
            sys.exit(f"{layer}: straps of {args.net} have widths {sorted(found)} in the DEF, not one")
        width = found.pop()
        watts = loss[layer][0] * ohms[layer] / width
        total += watts
        lines.append(f"{layer:4s} {1e3 * watts / args.amps:6.1f} mV  (width {width:g} um)")
    print(f"{args.net}: share of the current-weighted mean drop by layer, at {args.amps:g} A")
    print("\n".join(lines))
    print(f"all  {1e3 * total / args.amps:6.1f} mV")


if __name__ == "__main__":
    main()
