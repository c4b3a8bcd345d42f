#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_64x64.lef",
]
MACROS = ("fakeram7_64x256", "fakeregfile_64x64")
TURNED = {"E", "W", "FE", "FW"}
HIGHEST_SIGNAL_LAYER = 7

# bits in each port's or channel's field of a bus (Wolin-MXB interface, Ports)
FIELD_WIDTHS = {
    "port_req_data": 128, "port_rsp_data": 256, "port_rsp_tag": 7,
    "chan_req_data": 128, "chan_rsp_data": 256, "chan_rsp_port": 3, "chan_rsp_tag": 7,
}
ONE_BIT_FIELDS = {
    "port_req_valid", "port_req_ready", "port_rsp_valid", "port_rsp_ready", "port_rsp_last", "port_rsp_write",
    "chan_req_valid", "chan_req_credit", "chan_rsp_valid", "chan_rsp_ready", "chan_rsp_beat", "chan_rsp_write",
}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(\S.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lef_dir):
    sizes = {}
    for name in LEFS:
        macro = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    """Yield (section, statement) for the statements of a DEF, each ending at ';'."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                # statements such as END VIAS carry no ';', so a section starts afresh
                section = words[0]
                statement = []
                continue
            if section and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";" or line.rstrip().endswith(";"):
                yield section, statement
                statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": [], "wire_layers": set(), "die": None, "units": 1000}
    for section, words in sections(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            location = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["components"][name] = (master, location)
        elif section == "PINS" and words[0] == "-":
            pin = {"name": words[1], "layer": None, "rect": None, "location": None}
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layer"] = words[index + 1]
                    pin["rect"] = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
                if word in ("PLACED", "FIXED"):
                    pin["location"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["pins"][pin["name"]] = pin
        elif section == "NETS" and words[0] == "-":
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"].append((words[1], members))
            for position, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(words):
                    design["wire_layers"].add(words[position + 1])
    return design


def component_box(design, sizes, name):
    master, location = design["components"][name]
    x, y, orientation = location
    width, height = sizes[master]
    units = design["units"]
    if orientation in TURNED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_box(pin, units):
    x, y, orientation = pin["location"]
    left, bottom, right, top = pin["rect"]
    if orientation in ("N", "FN"):
        points = [(left, bottom), (right, top)]
    elif orientation in ("S", "FS"):
        points = [(-left, -bottom), (-right, -top)]
    elif orientation in ("W", "FW"):
        points = [(-bottom, left), (-top, right)]
    else:
        points = [(bottom, -left), (top, -right)]
    xs = [x + point[0] for point in points]
    ys = [y + point[1] for point in points]
    return (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


class Report:
    def __init__(self):
        self.failed = defaultdict(list)
        self.passed = []

    def check(self, name, problems, summary):
        if problems:
            self.failed[name].extend(problems)
            print(f"FAIL {name}: {len(problems)} problem(s), {summary}")
            for problem in problems[:10]:
                print(f"     {problem}")
        else:
            self.passed.append(name)
            print(f"pass {name}: {summary}")


def check_utilization(report, design, sizes, settings):
    units = design["units"]
    margin = float(settings["CORE_MARGIN"])
    die = [value / units for value in design["die"]]
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    used = 0.0
    unknown = []
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            unknown.append(f"{name}: master {master} not in the views")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    target = float(settings["UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    problems = list(unknown)
    if abs(utilization - target) > tolerance:
        problems.append(f"utilization {utilization:.1f}% is not within {tolerance:g} points of {target:g}%")
    report.check("utilization", problems, f"{utilization:.1f}% of a {core_area:.0f} um2 core, target {target:g}%")


def check_macros(report, design, sizes, settings):
    units = design["units"]
    margin = float(settings["CORE_MARGIN"])
    die = [value / units for value in design["die"]]
    strip = (die[2] - die[0] - 2 * margin) / 8
    placed = []
    problems = []
    for name, (master, location) in sorted(design["components"].items()):
        if master not in MACROS:
            continue
        if location is None:
            problems.append(f"{name} is not placed")
            continue
        orientation = location[2]
        match = re.search(r"u_port(\d+)[./\\]+u_(rob_bank\d+|reqbuf_(?:lo|hi))", name)
        if orientation in TURNED:
            problems.append(f"{name} is turned by 90 degrees ({orientation})")
        if not match:
            problems.append(f"{name} names no port")
            continue
        port = int(match.group(1))
        wanted = "FN" if port % 2 == 0 else "N"
        if orientation != wanted:
            problems.append(f"{name} is {orientation}, not {'MY' if wanted == 'FN' else 'R0'} as port {port} needs")
        box = component_box(design, sizes, name)
        left = margin + port * strip
        right = left + strip
        if box[0] < left - 1e-3 or box[2] > right + 1e-3:
            problems.append(f"{name} leaves the strip of port {port} ({left:.2f} to {right:.2f} um)")
        elif port % 2 == 0 and box[0] > left + strip / 2:
            problems.append(f"{name} is not at the west of its strip")
        elif port % 2 == 1 and box[2] < right - strip / 2:
            problems.append(f"{name} is not at the east of its strip")
        placed.append(name)
    if len(placed) != 48:
        problems.append(f"{len(placed)} macros found, not 48")
    report.check("macros", problems, f"{len(placed)} macros, orientation and strips")


def check_keepouts(report, design, sizes, settings):
    keepout = float(settings["MACRO_KEEPOUT"])
    zones = []
    for name, (master, location) in design["components"].items():
        if master in MACROS and location is not None:
            box = component_box(design, sizes, name)
            zones.append((name, (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)))
    bin_size = 20.0
    bins = defaultdict(list)
    for name, zone in zones:
        for column in range(int(zone[0] // bin_size), int(zone[2] // bin_size) + 1):
            for row in range(int(zone[1] // bin_size), int(zone[3] // bin_size) + 1):
                bins[column, row].append((name, zone))
    problems = []
    cells = 0
    for name, (master, location) in design["components"].items():
        if master in MACROS or location is None or master not in sizes:
            continue
        cells += 1
        box = component_box(design, sizes, name)
        candidates = bins.get((int(box[0] // bin_size), int(box[1] // bin_size)), [])
        for macro, zone in candidates:
            if overlaps(box, zone):
                problems.append(f"{name} lies in the keep-out of {macro}")
                break
    report.check("keepouts", problems, f"{cells} cells against {keepout:g} um round {len(zones)} macros")


def check_pins(report, design, settings):
    units = design["units"]
    margin = float(settings["CORE_MARGIN"])
    die = [value / units for value in design["die"]]
    strip = (die[2] - die[0] - 2 * margin) / 8
    problems = []
    edge_tolerance = 0.5
    for name, pin in sorted(design["pins"].items()):
        if pin["location"] is None or pin["rect"] is None:
            problems.append(f"{name} is not placed")
            continue
        layer = re.fullmatch(r"M(\d+)", pin["layer"] or "")
        if not layer or int(layer.group(1)) > HIGHEST_SIGNAL_LAYER:
            problems.append(f"{name} is on {pin['layer']}, above the signal layers")
        box = pin_box(pin, units)
        match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
        base, bit = match.group(1), int(match.group(2) or 0)
        if base.startswith(("port_", "chan_")):
            if base not in FIELD_WIDTHS and base not in ONE_BIT_FIELDS:
                problems.append(f"{name} is no port of the interface")
                continue
            field = FIELD_WIDTHS.get(base, 1)
            strip_index = bit // field
            left = margin + strip_index * strip
            edge, edge_y = ("north", die[3]) if base.startswith("port_") else ("south", die[1])
            on_edge = abs((box[3] if edge == "north" else box[1]) - edge_y) < edge_tolerance
            if not on_edge:
                problems.append(f"{name} is not on the {edge} edge")
            elif box[0] < left or box[2] > left + strip:
                problems.append(f"{name} lies outside strip {strip_index} ({left:.2f} to {left + strip:.2f} um)")
        else:
            if abs(box[0] - die[0]) > edge_tolerance:
                problems.append(f"{name} is not on the west edge")
            if name == "xbar_clk" and abs((box[1] + box[3]) / 2 - die[1] - 2.0) > edge_tolerance:
                problems.append(f"xbar_clk is {(box[1] + box[3]) / 2 - die[1]:.2f} um from the southwest corner, not 2")
    report.check("pins", problems, f"{len(design['pins'])} pins on their edges and strips")


def check_chains(report, design, settings):
    net_of = {}
    members_of = {}
    for net, members in design["nets"]:
        members_of[net] = members
        for member in members:
            net_of[member] = net
    components = design["components"]
    problems = []

    def step(net, visited):
        """From a net, the scan flops and port that take it, through buffers and inverters."""
        found = []
        for instance, pin in members_of.get(net, []):
            if instance == "PIN":
                if re.fullmatch(r"scan_out\[\d+\]|scan_ring_out", pin):
                    found.append(("port", pin))
            elif pin == "SI":
                found.append(("flop", instance))
            elif pin == "A" and instance not in visited:
                master = components[instance][0]
                if master.startswith(("BUF", "INV", "CKINV", "HB")):
                    visited.add(instance)
                    output = net_of.get((instance, "Y"))
                    if output:
                        found.extend(step(output, visited))
        return found

    chains = {}
    for name in design["pins"]:
        if not re.fullmatch(r"scan_in\[\d+\]|scan_ring_in", name):
            continue
        out_name = name.replace("scan_in", "scan_out").replace("ring_in", "ring_out")
        net = net_of.get(("PIN", name))
        flops = []
        ended = None
        while net:
            targets = step(net, set())
            flop_targets = [target for kind, target in targets if kind == "flop"]
            port_targets = [target for kind, target in targets if kind == "port"]
            if len(flop_targets) + len(port_targets) != 1:
                problems.append(f"chain from {name} forks or stops after {len(flops)} flops at net {net}")
                break
            if port_targets:
                ended = port_targets[0]
                break
            flop = flop_targets[0]
            if flop in flops:
                problems.append(f"chain from {name} loops at {flop}")
                break
            flops.append(flop)
            net = net_of.get((flop, "QN"))
        if ended is None:
            problems.append(f"chain from {name} reaches no output port")
            continue
        if ended != out_name:
            problems.append(f"chain from {name} ends at {ended}, not {out_name}")
        if not flops:
            problems.append(f"chain from {name} holds no flop")
            continue
        if "sync_stage1" in flops[-1]:
            problems.append(f"chain from {name} ends on the synchronizer stage {flops[-1]}")
        for flop in flops:
            if "sync_stage" in flop:
                problems.append(f"synchronizer flop {flop} is on the chain from {name}")
        chains[name] = flops

    xbar = [name for name in chains if name.startswith("scan_in")]
    ring = [name for name in chains if name == "scan_ring_in"]
    if len(xbar) != int(settings["XBAR_CHAINS"]):
        problems.append(f"{len(xbar)} xbar_clk chains, the flow sets {settings['XBAR_CHAINS']}")
    if len(ring) != int(settings["RING_CHAINS"]):
        problems.append(f"{len(ring)} ring_clk chains, the flow sets {settings['RING_CHAINS']}")
    on_chain = {flop for flops in chains.values() for flop in flops}
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain_flops = []
    for name, (master, _) in components.items():
        if master.startswith("DFF") and "sync_stage" not in name or master.startswith(("SDFL", "DHL", "DLL")):
            plain_flops.append(name)
    for name in sorted(scan_flops - on_chain)[:10]:
        problems.append(f"scan flop {name} is on no chain")
    if len(scan_flops - on_chain) > 10:
        problems.append(f"and {len(scan_flops - on_chain) - 10} more scan flops on no chain")
    for name in sorted(plain_flops)[:10]:
        problems.append(f"flop {name} ({components[name][0]}) is neither scanned nor a synchronizer")
    lengths = sorted(len(flops) for flops in chains.values())
    summary = f"{len(xbar)} + {len(ring)} chains, {len(on_chain)} flops, lengths {lengths[:1]} to {lengths[-1:]}"
    report.check("chains", problems, summary)


def check_layers(report, design, settings):
    problems = []
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        match = re.fullmatch(r"M(\d+)-M(\d+)", settings.get(key, ""))
        if not match:
            problems.append(f"{key} is not a range of layers")
        elif int(match.group(2)) > HIGHEST_SIGNAL_LAYER:
            problems.append(f"{key} = {settings[key]} reaches above M{HIGHEST_SIGNAL_LAYER}")
    for layer in sorted(design["wire_layers"]):
        match = re.fullmatch(r"M(\d+)", layer)
        if match and int(match.group(1)) > HIGHEST_SIGNAL_LAYER:
            problems.append(f"signal wiring on {layer}")
    report.check("layers", problems, f"signals {settings.get('SIGNAL_LAYERS')}, clock {settings.get('CLOCK_LAYERS')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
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

    report = Report()
    check_utilization(report, design, sizes, settings)
    check_macros(report, design, sizes, settings)
    check_keepouts(report, design, sizes, settings)
    check_pins(report, design, settings)
    check_chains(report, design, settings)
    check_layers(report, design, settings)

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
