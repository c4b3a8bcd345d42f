#!/usr/bin/env python3
"""Checks of the routed layout that continuous integration makes from the flow's own reports.

Each figure below must be clean, or stand in the pending list under its key with a reason:

    layout:overflow           gcell edges short of tracks after global routing (5_eco_counts.txt)
    layout:router_violations  violations that the detailed router left after the ECO (5_eco_counts.txt)
    layout:antennas           antenna violations after the ECO's routing (5_eco_counts.txt)
    layout:wiring             opens, dead ends and rings in the final wiring (6_final_counts.txt)
    layout:setup_slow         setup WNS at the slow corner on extracted wires (6_final_clock_slow.txt)
    layout:setup_fast         setup WNS at the fast corner (6_final_clock_fast.txt)
    layout:hold_slow          hold WNS at the slow corner
    layout:hold_fast          hold WNS at the fast corner

A missing report or a line that can't be read fails. A pending row with one of these keys whose figure is
clean fails too, since it must be removed.

    check_layout.py --reports build/flow/reports --pending signoff/pending [--expect-fail KEY,KEY]

With --expect-fail the check passes only if exactly the named keys fail, for a run on a bad input.
"""

import argparse
import os
import re
import sys


def read_counts(path):
    """Counts written by a flow stage, one 'name value' line each."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            found = re.fullmatch(r"(\w+) (\d+)", line.strip())
            if not found:
                raise ValueError(f"{path}: line that can't be read: {line.strip()[:60]!r}")
            counts[found.group(1)] = int(found.group(2))
    return counts


def read_slacks(path):
    """Setup and hold WNS in ps from the first line of a clock report."""
    with open(path) as handle:
        first = handle.readline()
    found = re.match(r"setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps; hold WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps", first)
    if not found:
        raise ValueError(f"{path}: first line is not a slack line: {first.strip()[:80]!r}")
    return float(found.group(1)), float(found.group(3))


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--expect-fail", default="")
    args = parser.parse_args()

    def report(name):
        return os.path.join(args.reports, name)

    figures = {}
    errors = []
    for name, keys in (("5_eco_counts.txt", ("overflow", "router_violations", "antennas")),
                       ("6_final_counts.txt", ("wiring",))):
        try:
            counts = read_counts(report(name))
        except (OSError, ValueError) as error:
            errors += [(f"layout:{key}", str(error)) for key in keys]
            continue
        for key in keys:
            if key in counts:
                figures[f"layout:{key}"] = counts[key]
            else:
                errors.append((f"layout:{key}", f"{report(name)} has no line {key}"))
    for corner in ("slow", "fast"):
        try:
            setup, hold = read_slacks(report(f"6_final_clock_{corner}.txt"))
            figures[f"layout:setup_{corner}"] = setup
            figures[f"layout:hold_{corner}"] = hold
        except (OSError, ValueError) as error:
            errors += [(f"layout:setup_{corner}", str(error)), (f"layout:hold_{corner}", str(error))]

    pending = read_pending(args.pending)
    failing = set()
    for key, value in sorted(figures.items()):
        clean = value >= 0 if ("setup" in key or "hold" in key) else value == 0
        listed = key in pending
        unit = " ps" if ("setup" in key or "hold" in key) else ""
        if clean and not listed:
            print(f"pass    {key} {value:g}{unit}")
        elif clean and listed:
            print(f"FAIL    {key} {value:g}{unit} is clean, but signoff/pending still lists it")
            failing.add(key)
        elif listed:
            print(f"pending {key} {value:g}{unit}: {pending[key]}")
        else:
            print(f"FAIL    {key} {value:g}{unit}, not in signoff/pending")
            failing.add(key)
    for key, error in errors:
        print(f"FAIL    {key}: {error}")
        failing.add(key)

    if args.expect_fail:
        expected = set(args.expect_fail.split(","))
        if failing == expected and not errors:
            print(f"the bad input fails as expected: {', '.join(sorted(expected))}")
            return 0
        print(f"expected to fail on {sorted(expected)}, failed on {sorted(failing)}")
        return 1
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
