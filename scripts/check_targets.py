#!/usr/bin/env python3
"""Hold a placed design to the specification's targets for clock gating, threshold mix and utilization."""

import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import Report, read_def, read_settings, read_sizes
from netlist import Netlist, NetlistError, clock_source

GATED_SHARE_MIN = 85.0
SLVT_SHARE_MAX = 32.0
REGIONAL_GATE = re.compile(r"u_clocking[./]u_gate_(port\d+|pair\d+)[./]u_icg$")
MACRO_CLOCKS = {"fakeram7_64x256": ("clk",), "fakeregfile_64x64": ("wclk", "rclk")}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def check_gating(report, netlist):
    regions = Counter()
    ungated = []
    problems = []
    macro_pins = Counter()
    for name, (master, _) in netlist.cells.items():
        if master.startswith(("DFF", "SDF")):
            clock_pins = ("CLK",)
        elif master in MACRO_CLOCKS:
            clock_pins = MACRO_CLOCKS[master]
        else:
            continue
        for pin in clock_pins:
            port, gates, problem = clock_source(netlist, name, pin)
            matches = [REGIONAL_GATE.search(gate) for gate in gates]
            if problem:
                problems.append(problem)
                continue
            if len(gates) > 1 or not all(matches):
                problems.append(f"{name}/{pin} is clocked through {', '.join(gates)}, not one regional gate")
                continue
            gate = matches[0].group(1) if matches else None
            if port == "ring_clk":
                continue
            if port != "xbar_clk":
                problems.append(f"{name}/{pin} is clocked from port {port}")
            elif master in MACRO_CLOCKS:
                macro_pins["gated" if gate else "ungated"] += 1
            elif gate:
                regions[gate] += 1
            else:
                ungated.append(name)
    gated = sum(regions.values())
    total = gated + len(ungated)
    share = 100.0 * gated / total if total else 0.0
    if total == 0:
        problems.append("no xbar_clk flop found")
    elif share < GATED_SHARE_MIN:
        problems.append(f"{share:.1f}% of xbar_clk flops are gated, under the specification's {GATED_SHARE_MIN:g}%")
    if macro_pins["ungated"]:
        problems.append(f"{macro_pins['ungated']} macro clock pins take xbar_clk without a regional gate")
    units = Counter(re.split(r"[./]", name)[0] for name in ungated)
    summary = f"{gated} of {total} xbar_clk flops gated ({share:.1f}%, at least {GATED_SHARE_MIN:g}%), " \
              f"{macro_pins['gated']} macro clock pins gated"
    report.check("gating", problems, summary)
    print("     gated by region: " + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))
    print("     ungated by unit: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))


def check_threshold(report, design):
    masters = Counter()
    for name, (master, location) in design["components"].items():
        if "_ASAP7_75t_" not in master or master.startswith(PHYSICAL):
            continue
        masters[master.rsplit("_", 1)[1]] += 1
    total = sum(masters.values())
    problems = []
    unknown = set(masters) - {"R", "L", "SL"}
    if unknown:
        problems.append(f"cells of unknown threshold flavour {', '.join(sorted(unknown))}")
    if total == 0:
        problems.append("no standard cell found")
        share = 0.0
    else:
        share = 100.0 * masters["SL"] / total
        if share > SLVT_SHARE_MAX:
            problems.append(f"{share:.1f}% of cells are SLVT, over the specification's {SLVT_SHARE_MAX:g}%")
    mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(masters.items()))
    report.check("threshold", problems, f"SLVT {share:.1f}% of {total} cells (at most {SLVT_SHARE_MAX:g}%), {mix}")


def check_utilization(report, design, sizes, settings):
    units = design["units"]
    margin = float(settings["CORE_MARGIN"])
    die = [value / units for value in design["die"]]
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    used = 0.0
    problems = []
    for name, (master, location) in design["components"].items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            problems.append(f"{name}: master {master} not in the views")
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    target = float(settings["UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    distance = utilization - target
    if abs(distance) > tolerance:
        problems.append(f"utilization {utilization:.1f}% is {abs(distance):.1f} points from the specification's "
                        f"{target:g}%, more than {tolerance:g}")
    side = "over" if distance > 0 else "under"
    report.check("utilization", problems, f"{utilization:.1f}% of a {core_area:.0f} um2 core, {abs(distance):.1f} "
                 f"points {side} the specification's {target:g}% (within {tolerance:g})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    parser.add_argument("--expect-fail", default="",
                        help="comma-separated checks that must fail, for a bad input")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(arguments.lef_dir)
    design = read_def(arguments.def_path)
    if design["die"] is None:
        print(f"FAIL {arguments.def_path} has no die area")
        return 1
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL netlist: {error}")
        return 1

    report = Report()
    check_gating(report, netlist)
    check_threshold(report, design)
    check_utilization(report, design, sizes, settings)

    if arguments.expect_fail:
        expected = set(arguments.expect_fail.split(","))
        missed = sorted(expected - set(report.failed))
        if missed:
            print(f"FAIL the bad input passed {', '.join(missed)}")
            return 1
        print(f"the bad input failed {', '.join(sorted(expected))}, as it must")
        return 0
    print(f"{len(report.passed)} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
