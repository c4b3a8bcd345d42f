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

The picture shows the final layout of r24, which the committed flow builds
(cells and macros, nets hidden). Figures come from the records in
[runs/](runs/runs.rst): r24 is the flow of commit 4c7807b to GDS, r23's
routed database with the clock input buffer moved over a VDD strap by the
ECO stage, repeated byte for byte by the CI run of commit 21e2a98, and the
whole sign-off run of its layout; r23 put the supply taps on and each
ungated register on the nearer of its port's tree and the core's, with the
trials t29 to t31 that were not taken; r22 held the ports' control registers under their pins; r21 is the
repair of two reset faults and its layout; r20 is the whole sign-off run of
r19's layout, the frozen RTL's; r18 to r06 are earlier layouts and trials,
r05 the CI run of commit c0b0a17, r04 the depth script on 551c2d1 and r01
the first synthesis on 45eadd8. The current flow's figures are r24's.
Figures of earlier runs describe those runs' layouts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random 64-byte reads | at least 2.4 reads per cycle | 2.587 (depth 2), 2.634 (9), 2.608 (14) | r24 sign-off, `make depth` in r21 |
| Clock period at SS, placed | 833 ps; placed worst slack within 5% (-42 ps) | WNS +24.2 ps with ideal clocks (r22: -65.5 ps); -6.7 ps once the tree is built (r22: -4.3 ps) | r23 |
| Clock period at SS, routed | 833 ps, SIGNOFF PASS | whole sign-off of r24's layout: met at every corner in both modes, setup +0.02 ps at SS in mode func (`port_rsp_ready[2]` into port 2's output queue), +104.6 ps at TT, +152.8 ps at FF; flow: +4.5 ps (SS), +157.0 ps (FF) on extracted wires | r24 |
| Hold | no violation at either corner | whole sign-off of r24's layout: met in both modes at every corner, +13.7 ps at worst (FF); flow: +51.4 ps (SS), +20.1 ps (FF) | r24 |
| Cells | about 85,000 | 147,356 at depth 2 (166,237 at depth 9), synthesis at high effort | r21 |
| Channel queue depth | nearest 85,000 cells within 2 to 14 | 2 | r01 |
| Utilization | 56% | 55% placed, 57% final (84,344 um2 with macros) | r24 |
| Outline | about 1.7:1, fixed at RTL freeze | frozen: core 501.07 x 294.84 um (147,736 um2), die 505.39 x 299.16 um (151,192 um2) | r06 |
| xbar_clk flops behind a regional gate | at least 85% | 95.2% | r23 |
| SLVT share of cells | at most 32% | 0.1% placed | r23 |
| Latency, port to channel | at most 9 cycles | 8 (`test=latency`) | r05 |
| Latency, channel to port once the tag is next | at most 8 cycles | 6 by the bench's count, which the interface's count never exceeds | r05 |
| Scan chains | 16 xbar_clk chains and 1 ring_clk chain | 16 chains of up to 2,139 flops and 56 in the ring chain, shift simulation passes | r23 |
| Equivalence of the flow's last netlist | proved | EQUIVALENT after both resets held for 4 cycles (final netlist, scan_en held at 0) | CI run of 21e2a98 |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | r24 sign-off |
| Coverage | 90% of lines and branches | 100% (844 lines) and 100% (283 branches) | r24 sign-off |
| Insertion delay at SS | at most 380 ps | 436.4 ps with derates (313.4 ps at FF); r19: 471.3 ps, r23: 430.5 ps | r24 |
| Skew | at most 60 ps with derates, 30 ps target without | 94.2 ps with derates, 58.5 ps without (SS); 72.4 and 46.6 ps (FF); r19: 104.4 and 62.4 ps (SS), 83.4 and 52.9 ps (FF) | r24 |
| Global routing | no overflow | 241 gcell edges over the capacity given after repair, all over the macro band, where a fifth of M6 is held back; r19: 122, r22: 205 | r24 (its route stage is r23's) |
| Detailed routing | no router violation | flow: none, no wiring fault; whole sign-off of r24's layout: routing, lvs and drc clean | r24 |
| Slew | within the sign-off's limit (320 ps) at every pin | whole sign-off of r24's layout: met in both modes at every corner, 310.6 ps at worst (SS, `_11798_/A`) | r24 |
| IR drop | at most 2% per rail from the bump array | 1.94% (VDD, 13.6 mV at input buffers under the channel pins), 1.85% (VSS) at 235.3 mW, fed at the bumps' 16 um pads, the memories at the specification's power; r19: 2.24% and 2.95%, r23: 2.02% and 1.85% | r24 |
| Sign-off | SIGNOFF PASS in both modes at both corners | SIGNOFF PASS: the whole run of r24's layout passed 28 checks; see Status | r24 |

## Status

The whole `signoff` run of r24's layout, which the current flow builds,
ended in 3 h 20 min with **SIGNOFF PASS** (r24 record), run from the
checkout at commit b2282e1 with `-j 8`: 28 checks passed, among them lock,
slack (setup and hold at every corner in both modes; setup by 0.02 ps at
SS), clocks (port register skew of `xbar_clk` 34.8, 31.9 and 29.8 ps at SS,
TT and FF against 41.65 ps), electrical, routing, lvs, drc, crossings,
power, ir, gatesim, mutants and goals; frozen, antenna, rebuilt, levels,
faults and record were not applicable. The requirements put the command's
reach at about 110,000 synthesised cells in one level on ASAP7, and the
depth-2 netlist has 147,356.

| Check | r23 (whole run) | r24, the current flow (whole run) |
|---|---|---|
| slack | met at every corner in both modes: setup +0.3 ps at SS in mode func, hold +13.5 ps at FF | met at every corner in both modes: setup +0.02 ps at SS in mode func (`port_rsp_ready[2]` into port 2's output queue), +104.6 ps at TT, +152.8 ps at FF; hold +46.8 / +28.6 / +13.7 ps at SS / TT / FF |
| clocks | passed: port register skew 34.8 / 31.9 / 29.8 ps; clock slew 37.3 ps at TT | passed: port register skew 34.8 / 31.9 / 29.8 ps at SS / TT / FF, none of 8,996 port registers over; clock slew 37.3 ps at TT against 60 ps |
| electrical | met, slew 310.5 ps at worst | met, slew 310.6 ps at worst (SS) against 320 ps |
| parasitics, routing, lvs, drc | clean | clean: no short or open of 228,322 signal nets; drc ran 258 rules |
| grid, placement, macros, corners, sdc, constrained, exceptions | passed | passed |
| crossings, goals, bench, coverage, mutants, gatesim, equiv, rtl | passed; goals 2.587, mutants 28 of 30 | passed; goals 2.587 reads per cycle, mutants 28 of 30, coverage 100% of lines and branches |
| power | passed, 235.3 mW | passed, 235.3 mW |
| ir | 2.02% VDD (open), 1.85% VSS | passed: 1.94% VDD (13.6 mV at `input57380`), 1.85% VSS |

The sign-off's limits are met; the project's own targets are not all met.
[signoff/pending](signoff/pending) lists, at r24's figures, the cell count,
global routing's overflow and the clock tree's insertion and skew, which
the project's own checks measure (see Open). CI runs the flow to GDS, the
function checks and the early checks of the sign-off command, and the
project's own checks, which give SIGNOFF PARTIAL, never PASS.

RTL freeze is declared at commit 44904f5 (specification, section RTL freeze),
with the outline above. A later RTL change needs a reason from a report, a
review or a failing test.

Closed: the specification and interface, the reference model, the whole RTL
at its planned size, the repair of two reset faults (r21), the self-checking
bench (twelve runs), the bench with late synchronizers (130 runs), the
four-state runs with both resets at their minimum lengths at 16 ring_clk phases,
the mutant and coverage checks (all in CI), the constraints of both modes,
the flow from synthesis to GDS as make stages with checkpoints (scan swap
and stitching, placement with the ports' control registers under their pins,
the planned trunk with twelve regional gates and leaf trees, each ungated
register on the nearer of its port's tree and the core's, short supply taps
before global routing, global and detailed routing, ECO stage with later
clocks for early input registers, the mending of late ungated taps and port
registers, repair rounds and the removal of surplus hold buffers, fill,
extraction, merged GDS, the clock input buffer moved over a VDD strap),
the whole sign-off (SIGNOFF PASS on r24's layout), a detailed route without
violations and a final wiring without faults (r24), equivalence of the final netlist after reset,
the bump array of the supply and its pads, the hand-off views
(`make handoff`, written from r24's database; the integration notes' checks of them
against the flat block were made on r14's), and the project's checks of the
floorplan, scan chains, gating share, Vt mix, utilization, four-state reset,
per-region clock tree and routed layout, each seen to fail on its bad input
in tests/cases.

Options that the current layout does not use stay in the flow, off:
`TAP_ROW_ENDS` (M6 straps drawn on to the core's sides so that supply taps
reach the row ends there, the r23 trial t31, run with the files of commit
9db273b), `INPUT_CLOCK_DELAY` (later clocks for input registers at the tree
stage, run at commit 6449432 in r20) and `FENCES` (region fences, the r07
trials at commit d71ee62).

Open:
- Margins in the sign-off are thin: setup at SS is met by 0.02 ps, on
  `port_rsp_ready[2]` into port 2's output queue, a path with four hold
  buffers (the flow reads +4.5 ps), and VDD's drop by 0.4 mV (13.6 mV at
  input buffers under the channel pins, against 14.0 mV).
- Global routing leaves 241 edges over the capacity that it is given (r24,
  whose route stage is r23's; 122 in r19, 205 in r22), all horizontal and
  over the macro band, where the flow holds back a fifth of M6; 201 of them
  lie at the two edges of the centre column pair, and the detailed router
  closes from them. Of the nets there, 595 have pins on both sides of the
  pair, 223 of them on port 3's or port 4's lane logic, which the placer
  puts beside the pair, and cross it on M6 at that height (r24 record). The
  count moves from draw to draw with the placement, the trees and the
  supply taps (t29: 205, t30 without taps: 178, t31: 292). Six ECO rounds
  mend the slews of the nets that the detailed router leads round the
  centre column pair.
- The layout repeats exactly at 4 threads (`THREADS`, as CI runs it). A
  change upstream of a stage, or another thread count, gives another
  draw of the later stages, with figures that move by tens of ps and
  hundreds of gcell edges (r21, r22, r23 records).
- The clock tree misses the 380 ps insertion limit at SS (436.4 ps with
  derates, 5.9 ps more than r23's through the longer wire from the pin to
  the moved input buffer; 313.4 ps at FF meets it) and the 60 ps skew
  limit (94.2 ps at SS and 72.4 ps at FF, with derates), and the 30 ps
  target without derates (58.5 ps at SS, 46.6 ps at FF), each under r19's
  figures (471.3, 104.4 and 83.4 ps; r24). The leaf trees below the regional gates take 220 to
  280 ps, since a region's registers spread over about 150 x 250 um, and the
  taps stand near the centre, so the trees of the outer ports run longest.
- The cell count is 1.76 times the specification's estimate of 85,000 at the
  smallest accepted depth (signoff/pending, key `cells`). The registers set
  the count, and nothing was cut to reach it. The locked limits state
  `cells = 170000`, which differs from the specification's 85,000.
- Regional gate enable slacks on r24's final database (clock report, with
  derates): at SS setup 15.6 to 66.1 ps and hold 213.1 to 484.2 ps; at FF
  setup 229.6 to 368.8 ps and hold 131.8 to 291.2 ps.
- The Murphi models (`make model`) pass under the current rules and fail, as
  expected, under the former write rule, pair enable and change rule; they
  are cut down to two ports, as doc/models.rst states.
- Four mutants survive, and no check drawn from the interface catches them.
  The fourth, new with the repaired reset logic, holds `rst_d1` at 0: the
  gates' extra open cycle after the reset was needed while `chan_rsp_ready`
  rose at the first edge out of reset behind a pair gate, and that register
  now leaves its reset on `rst_early`, one edge before the gates close, so
  no output can change (reasoned from the RTL; no run was traced for it).
  For the other three, every top-level output was traced in every cycle of
  the bench's eleven runs (at r11) against hand-written copies of the
  mutated RTL. The one in the request
  buffer's head update (`push[2]` held true) changed no output. It touches
  only the head of an empty queue and the second entry of a queue of one,
  neither read before a push rewrites it, as long as the allocator never
  issues from an empty queue (an assertion in every run). The one in port 3's
  idle flag (`link_valid` left out) shows only with a controller that
  acknowledges a write before its data beats have passed the transport stage.
  A bench copy that did so saw `port_req_ready` return 4 or 5 cycles early
  after 5 of 24 configuration changes, which the interface allows, since it
  gives no cycle for that return. The one in the reorder buffer's bank enable
  reads bank 0 on every drain read and changed only `port_rsp_data` while
  `port_rsp_valid` was low, for which the interface gives no value and which
  the unmutated design does not hold either.
- Removing the configuration unit's three-cycle wait before it reads
  `change_pending` fails no run: with the wait for `ring_rst_n` high and the
  power-up order, its only effect is a few cycles of traffic on the
  configuration just taken after a ring reset, which the interface allows
  (r21).
- The four-state check at minimum reset lengths passed on the frozen RTL as
  well; the simulator takes the else branch of an `if` on an unknown
  acknowledge, and no netlist of the frozen RTL was simulated. It fails on
  two mutants of the repaired RTL (r21).
- The design is one level, so flat timing across a hierarchy does not apply.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow to GDS, the early sign-off on the placed DEF, the floorplan, target, scan, bump array, layout and clock checks against signoff/pending, equivalence of the final netlist with the RTL, the bench with late synchronizers, and the four-state runs of the RTL and the synthesized netlist at 16 ring_clk phases (about 3,050 s at 4 threads in the CI run of commit 21e2a98 on a clean checkout, beside the first whole sign-off run of r24's layout, which wrote r24's final DEF, netlist and SPEF byte for byte and found the netlist EQUIVALENT after both resets) |
| `make bench` | The bench's runs in Verilator, outside the sign-off command |
| `make bench-late-sync` | The bench built with a synchronizer model whose first stage may take a changed input an edge late: power-up runs from a forced and a random ring node state over 40 ring_clk phases, the reset edge runs and the reset runs (about a minute, in CI) |
| `make depth` | The workload at channel queue depths 2, 9 and 14 |
| `make synth`, `make floorplan`, `make scan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | Flow stages, each leaving a checkpoint under `build/`; `make final` also streams the GDS |
| `make picture` | The layout picture of the final design |
| `make clock-report`, `make check-layout` | The per-region clock report at both corners and the routed layout's check |
| `make handoff` | The views that chip integration takes (abstract LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode and the GDS), written into `build/handoff` from the final layout outside CI, as the Wolin-MXB integration notes describe under Hand-off views |
| `make model` | The Murphi models (outside CI, needs the `rumur` package) |
| `make signoff` | The whole sign-off run on the final layout (3 h 20 min on r24's layout at `-j 8`, alone) |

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
