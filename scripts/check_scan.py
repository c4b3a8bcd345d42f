#!/usr/bin/env python3
"""Shift patterns through every scan chain of a placed netlist in the simulator."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time

from check_floorplan import Report, read_settings
from netlist import Netlist, NetlistError, clock_source, is_repeater

RANDOM_LOADS = 2
PERIOD_NS = 10


def follow(netlist, net, inverted, outputs):
    """Scan flop inputs and output ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, inverted)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in outputs:
            found.append(("port", net, inverted))
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.cells[cell][0]
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", cell, inverted))
            elif pin == "A" and cell not in visited:
                repeater, inverting = is_repeater(master)
                output = netlist.pin_net(cell, "Y")
                if repeater and output:
                    visited.add(cell)
                    pending.append((output, inverted ^ inverting))
    return found


def trace_chain(netlist, start, outputs, on_chain):
    """Flops from a scan input in shift order, each with its QN's inversion against the input."""
    flops = []
    problems = []
    net = start
    inverted = False
    while True:
        targets = follow(netlist, net, inverted, outputs)
        if len(targets) != 1:
            problems.append(f"chain from {start} forks or stops after {len(flops)} flops at net {net}")
            return flops, None, inverted, problems
        kind, name, inverted = targets[0]
        if kind == "port":
            return flops, name, inverted, problems
        if name in on_chain:
            problems.append(f"chain from {start} meets {name} again, from {on_chain[name]}")
            return flops, None, inverted, problems
        on_chain[name] = start
        inverted = not inverted
        flops.append((name, inverted))
        net = netlist.pin_net(name, "QN")


def check_structure(report, netlist, settings):
    starts = []
    for name, clock in (("scan_in", "xbar_clk"), ("scan_ring_in", "ring_clk")):
        if name not in netlist.ports:
            report.check("structure", [f"the netlist has no port {name}"], "no chains")
            return []
        for bit in netlist.port_bits(name):
            starts.append((bit, bit.replace("_in", "_out"), clock))
    outputs = {bit for name in ("scan_out", "scan_ring_out") if name in netlist.ports
               for bit in netlist.port_bits(name)}

    chains = []
    problems = []
    on_chain = {}
    for start, wanted, clock in starts:
        flops, end, parity, found = trace_chain(netlist, start, outputs, on_chain)
        problems.extend(found)
        if end is not None and end != wanted:
            problems.append(f"chain from {start} ends at {end}, not {wanted}")
        if not flops:
            problems.append(f"chain from {start} holds no flop")
        others = sorted({str(clock_source(netlist, flop, "CLK")[0]) for flop, _ in flops} - {clock})
        if others:
            problems.append(f"chain from {start} holds flops clocked by {', '.join(others)}")
        chains.append({"in": start, "out": wanted, "end": end, "flops": flops, "parity": parity})

    xbar = sum(1 for chain in chains if chain["in"].startswith("scan_in"))
    ring = len(chains) - xbar
    if xbar != int(settings["XBAR_CHAINS"]) or ring != int(settings["RING_CHAINS"]):
        problems.append(f"{xbar} + {ring} chains, the flow sets "
                        f"{settings['XBAR_CHAINS']} + {settings['RING_CHAINS']}")
    scan_flops = {name for name, (master, _) in netlist.cells.items() if master.startswith("SDF")}
    missing = sorted(scan_flops - set(on_chain))
    for name in missing[:10]:
        problems.append(f"scan flop {name} is on no chain")
    if len(missing) > 10:
        problems.append(f"and {len(missing) - 10} more scan flops on no chain")
    lengths = [len(chain["flops"]) for chain in chains]
    report.check("structure", problems, f"{len(chains)} chains, {len(on_chain)} of {len(scan_flops)} scan flops, "
                 f"lengths {min(lengths)} to {max(lengths)}")
    return chains


def write_chain_list(path, chains):
    with open(path, "w") as handle:
        handle.write("# chain input output position flop qn_inverted\n")
        for index, chain in enumerate(chains):
            for position, (flop, inverted) in enumerate(chain["flops"]):
                handle.write(f"{index} {chain['in']} {chain['out']} {position} {flop} {int(inverted)}\n")


def write_bench(path, netlist, chains):
    span = max(len(chain["flops"]) for chain in chains)
    code_loads = max(2, math.ceil(math.log2(span + 1)))
    edges = (code_loads + RANDOM_LOADS) * span
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]

    # ports
    for name, (direction, width) in netlist.ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  logic {vector}{name} = '0;" if direction == "input" else f"  wire {vector}{name};")
    lines.append("")
    lines.append(f"  {netlist.module} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in netlist.ports))
    lines.append("  );")
    lines.append("")

    # chain tables
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int SPAN = {span};")
    lines.append(f"  localparam int CODE_LOADS = {code_loads};")
    lines.append(f"  localparam int EDGES = {edges};")
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    parities = ", ".join(str(int(chain["parity"])) for chain in chains)
    lines.append(f"  int length [CHAINS] = '{{{lengths}}};")
    lines.append(f"  bit out_parity [CHAINS] = '{{{parities}}};")
    lines.append("  bit history [CHAINS][EDGES];")
    lines.append("  wire [SPAN-1:0] state [CHAINS];")
    lines.append("")

    # flop states
    # Each state bit is a flop's QN with the chain's inversion taken out, so it equals the bit that was shifted in.
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        if not flops:
            lines.append(f"  assign state[{index}] = '0;")
            continue
        parity = sum(1 << position for position, (_, inverted) in enumerate(flops) if inverted)
        terms = ",\n      ".join(f"dut.\\{flop} .QN" for flop, _ in reversed(flops))
        lines.append(f"  assign state[{index}] = SPAN'({{\n      {terms}}} ^ {len(flops)}'h{parity:x});")
    lines.append("")

    # chain ports
    lines.append("  task automatic drive(input int chain, input bit value);")
    lines.append("    case (chain)")
    for index, chain in enumerate(chains):
        lines.append(f"      {index}: {chain['in']} = value;")
    lines.append("      default: ;")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")
    lines.append("  function automatic bit sample(input int chain);")
    lines.append("    case (chain)")
    for index, chain in enumerate(chains):
        lines.append(f"      {index}: return {chain['out']};")
    lines.append("      default: return 1'b0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append(BENCH_BODY.replace("@HALF@", str(PERIOD_NS // 2)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return edges


# stimulus and checks
# Code loads give every position of a chain its own code over the loads, so any two flops in the wrong order
# differ in at least one load. Random loads make the chains carry different streams.
BENCH_BODY = """\
  function automatic bit stimulus(input int edge_index);
    int load = edge_index / SPAN;
    int position = SPAN - 1 - edge_index % SPAN;
    if (load < CODE_LOADS) begin
      return bit'((position >> load) & 1) ^ bit'(load & 1);
    end
    return bit'($urandom);
  endfunction

  int out_errors [CHAINS];
  int first_out_error [CHAINS];
  int state_errors [CHAINS];
  int first_state_error [CHAINS];

  initial begin
    void'($urandom(1));
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_out_error[chain] = -1;
      first_state_error[chain] = -1;
    end
    #@HALF@;
    scan_en = 1'b1;
    #@HALF@;
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][edge_index] = stimulus(edge_index);
        drive(chain, history[chain][edge_index]);
      end
      #@HALF@;
      xbar_clk = 1'b1;
      ring_clk = 1'b1;
      #1;

      // output stream
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent = edge_index - length[chain] + 1;
        if (length[chain] > 0 && sent >= 0 && sample(chain) !== (history[chain][sent] ^ out_parity[chain])) begin
          if (out_errors[chain] == 0) first_out_error[chain] = edge_index;
          out_errors[chain]++;
        end
      end

      // flop states at the end of each load
      if (edge_index % SPAN == SPAN - 1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < length[chain]; position++) begin
            if (state[chain][position] !== history[chain][edge_index - position]) begin
              if (state_errors[chain] == 0 || position < first_state_error[chain]) first_state_error[chain] = position;
              state_errors[chain]++;
            end
          end
        end
      end
      #(@HALF@ - 1);
      xbar_clk = 1'b0;
      ring_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d out_errors %0d first_edge %0d state_errors %0d first_position %0d",
               chain, length[chain], out_errors[chain], first_out_error[chain], state_errors[chain],
               first_state_error[chain]);
    end
    $display("SCAN done %0d edges", EDGES);
    $finish;
  end

endmodule
"""


def check_shift(report, chains, arguments, netlist):
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    write_chain_list(os.path.join(work, "chains.txt"), chains)
    bench = os.path.join(work, "scan_tb.sv")
    edges = write_bench(bench, netlist, chains)
    sources = os.path.join(work, "sources.f")
    with open(sources, "w") as handle:
        handle.write("\n".join([*arguments.models, arguments.netlist, bench]) + "\n")

    log = os.path.join(work, "run.log")
    command = shlex.split(arguments.simulator) + [sources]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out"
        except OSError as error:
            status = str(error)
    print(f"     simulation {time.time() - start:.0f} s, log {log}")

    results = {}
    finished = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+) length (\d+) out_errors (\d+) first_edge (-?\d+) "
                             r"state_errors (\d+) first_position (-?\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif line.startswith(f"SCAN done {edges} edges"):
                finished = True
    problems = []
    if status != 0 or not finished:
        problems.append(f"the simulation did not finish (exit {status}), see {log}")
    for index, chain in enumerate(chains):
        if index not in results:
            problems.append(f"no result for the chain from {chain['in']}")
            continue
        length, out_errors, first_edge, state_errors, first_position = results[index]
        if length == 0:
            problems.append(f"the chain from {chain['in']} was not shifted, since it holds no flop")
        if out_errors:
            problems.append(f"{chain['out']}: {out_errors} bits differ from {chain['in']} {length} cycles before, "
                            f"first at edge {first_edge}")
        if state_errors:
            flop = chain["flops"][first_position][0]
            problems.append(f"chain from {chain['in']}: {state_errors} flop states wrong, first at position "
                            f"{first_position} ({flop})")
    report.check("shift", problems, f"{len(chains)} chains over {edges} shift cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--work", required=True, help="folder for the bench, its build and the chain list")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command that builds and runs the sources of a file list")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--expect-fail", default="",
                        help="comma-separated checks that must fail, for a bad input")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    report = Report()
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    chains = check_structure(report, netlist, settings)
    if chains:
        check_shift(report, chains, arguments, netlist)
    else:
        report.check("shift", ["no chain to shift"], "not run")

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
