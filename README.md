# Wolin-MXB

Wolin-MXB is the port-to-channel memory crossbar for one quarter of an HBM3
stack. Eight L2-slice ports on the north edge send 64-byte reads and writes,
which are hashed to eight pseudo-channel controllers on the south edge and
matched to them by an iSLIP allocator. Responses return through a response
crossbar and per-port reorder buffers in request order. A register ring node on
its own clock holds the hash. The block is one flat level, `wolin_mxb`, on
ASAP7 at 1.2 GHz (SS corner), with 48 SRAM macros and twelve regional clock
gates.

![Final layout](doc/layout.png)

The picture shows the final layout of r06 (cells and macros, nets hidden).
Figures come from the records in [runs/](runs/runs.rst): r06 is the first full
pass to GDS and the whole sign-off run on commit 5c4b133's flow, r07 the
placement and clock trials that chose its settings, r05 the CI run of commit
c0b0a17, r04 the depth script on 551c2d1, r01 the first synthesis on 45eadd8.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random 64-byte reads | at least 2.4 reads per cycle | 2.611 (depth 2), 2.597 (9), 2.580 (14) | r05, r04 |
| Clock period at SS, placed | 833 ps; placed worst slack within 5% (-42 ps) | WNS +19.7 ps with ideal clocks | r06 |
| Clock period at SS, routed | 833 ps, SIGNOFF PASS | WNS -401.6 ps (SS), -69.0 ps (FF) in the flow; -384.0 ps (SS), -62.2 ps (FF) in sign-off | r06 |
| Hold | no violation at either corner | +12.4 ps (SS), -0.9 ps (FF) in the flow; -3.4 ps (SS), -18.6 ps (FF) in sign-off | r06 |
| Cells | about 85,000 | 149,968 at depth 2 (173,305 at depth 9) | r06, r01 |
| Channel queue depth | nearest 85,000 cells within 2 to 14 | 2 | r01 |
| Utilization | 56% | 55.0% placed, 57.2% final | r06 |
| Outline | about 1.7:1, fixed at RTL freeze | frozen: core 501.07 x 294.84 um (147,736 um2), die 505.39 x 299.16 um (151,192 um2) | r06 |
| xbar_clk flops behind a regional gate | at least 85% | 95.2% | r05 |
| SLVT share of cells | at most 32% | 0.1% placed | r05 |
| Latency, port to channel | at most 9 cycles | 8 (`test=latency`) | r05 |
| Latency, channel to port once the tag is next | at most 8 cycles | 6 by the bench's count, 7 counted from the beat's own arrival | r05 |
| Scan chains | 16 xbar_clk chains and 1 ring_clk chain | 16 chains of 2,138 or 2,139 flops and 56 in the ring chain, shift simulation passes | r05 |
| Equivalence of the flow's last netlist | proved | EQUIVALENT (final netlist, scan_en held at 0) | r06 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | r05 |
| Coverage | 90% of lines and branches | 100% and 100% | r05 |
| Insertion delay at SS | at most 380 ps | 522.3 ps (375.3 ps at FF) | r06 |
| Skew | at most 60 ps with derates, 30 ps target without | 104.2 ps with derates, 63.1 ps without (SS); 89.7 and 61.1 ps (FF) | r06 |
| Global routing | no overflow | 0 edges short before repair, 3 after | r06 |
| Detailed routing | no router violation | 58,357 violations, 53 wiring faults | r06 |
| IR drop | at most 2% per rail from the bump array | the sign-off's ir check had not reported when this README was written | r06 |
| Sign-off | SIGNOFF PASS in both modes at both corners | not signed off; the whole run had not ended when this README was written (see Status) | r06 |

## Status

The design is **not signed off**. The whole `signoff` command was started once,
on the routed layout of r06, in both modes at both corners (`-j 2`, about
47 GB of memory in the machine). After 8,326 s it had passed lock, size,
design, equiv, rtl, bench, placement, coverage, gatesim, power, grid,
crossings, mutants, corners and macros; it had failed structure only on the
two scan port rows of signoff/pending, which have since been removed, and
failed slack (setup -384.0 ps at SS, -62.2 ps at FF; hold -18.6 ps at FF from
`port_req_data` into the ingress registers), electrical (698 pins over the slew
limit at SS, three ports without a buffer) and parasitics (one open net). Its
drc check was still running over the layout's windows, and routing, clocks,
sdc, constrained, exceptions, ir, levels, goals and faults had not reported,
when this README was written; they are not judged here. Every miss seen so far
stands in [signoff/pending](signoff/pending) with its figure. CI runs the flow to GDS,
the function checks and the early checks of the sign-off command, and the
project's own checks, which give SIGNOFF PARTIAL, never PASS.

RTL freeze is declared at commit b6a4787 (specification, section RTL freeze),
with the outline above. A later RTL change needs a reason from a report, a
review or a failing test.

Closed: the specification and interface, the reference model, the whole RTL
at its planned size, the self-checking bench (eleven runs), its mutant and
coverage checks (in CI), the constraints of both modes, the flow from
synthesis to GDS as make stages with checkpoints (scan swap and stitching,
placement, the planned trunk with twelve regional gates and leaf trees, global
and detailed routing, antenna check, fill, extraction, merged GDS),
equivalence of the final netlist, the bump array of the supply, and the
project's checks of the floorplan, scan chains, gating share, Vt mix,
utilization, four-state reset, per-region clock tree and routed layout, each
seen to fail on its bad input in tests/cases.

Open:
- Routing does not close: the placer gathers the lane multiplexers of all
  ports beside the centre (r07), where the response buses from all eight
  channels meet. Global routing leaves 3 edges short after repair, the
  detailed router 58,357 violations, and the channel-to-lane paths miss
  setup by up to 401.6 ps at SS on extracted wires. Fences that hold each
  region or only the lanes to its strip, as the plan places them, overflowed
  global routing further (r07). Closing needs a change of the response
  crossbar's placement or pipelining, with its reason from these reports.
- The clock tree misses the 380 ps insertion limit (522.3 ps at SS) and the
  60 ps skew limit (104.2 ps with derates): the trunk and the tree from the
  branch point take about 300 ps, and each leaf tree of 3,111 flops about
  150 ps in four levels.
- The cell count is 1.76 times the specification's estimate of 85,000 at the
  smallest accepted depth (signoff/pending, key `cells`). The registers set
  the count, and nothing was cut to reach it. The locked limits state
  `cells = 170000`, which differs from the specification's 85,000.
- The whole sign-off run of r06 had not ended when this README was written
  (see above); its verdict and any misses of the checks still running are
  not recorded yet.
- Regional gate enable slacks on r06's final database (clock report): at SS
  setup 27.7 to 94.9 ps and hold 182.0 to 471.6 ps; at FF setup at least
  204.8 ps and hold at least 102.9 ps. The gated share was last measured on
  the placement of r05 (95.2%).
- The Murphi models (`make model`) pass under the current rules and fail, as
  expected, under the former write rule, pair enable and change rule; they
  are cut down to two ports, as doc/models.rst states.
- Three mutants survive. Two change no output that the interface defines; the
  third changes `port_rsp_data` only while `port_rsp_valid` is low, which the
  bench does not judge.
- The design is one level, so flat timing across a hierarchy does not apply.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow to GDS, the early sign-off on the placed DEF, the floorplan, target, scan, bump array, layout and clock checks against signoff/pending, equivalence of the final netlist with the RTL, and the four-state runs (about an hour at 8 threads) |
| `make bench` | The bench's runs in Verilator, outside the sign-off command |
| `make depth` | The workload at channel queue depths 2, 9 and 14 |
| `make synth`, `make floorplan`, `make scan`, `make place`, `make cts`, `make route`, `make final` | Flow stages, each leaving a checkpoint under `build/`; `make final` also streams the GDS |
| `make picture` | The layout picture of the final design |
| `make clock-report`, `make check-layout` | The per-region clock report at both corners and the routed layout's check |
| `make model` | The Murphi models (outside CI, needs the `rumur` package) |
| `make signoff` | The whole sign-off run on the final layout (about two hours, and most of the machine's memory) |

The project needs the installed `signoff` command, which is its sign-off, and
the four tools listed in [tools/README.rst](tools/README.rst): synthesis, place
and route, the four-state simulator and the equivalence checker. It also uses
Verilator, OpenROAD (pictures) and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, read in place. Build results go to `build/`, which may be a
link to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan as the specification, with floorplan, clocking, budgets and units
- [doc/interface.rst](doc/interface.rst): ports, link formats, registers, resets, and where requests meet
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the design review's findings and the tests that cover them
- [doc/models.rst](doc/models.rst): the Murphi models
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each
