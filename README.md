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

The picture shows the final layout of r21, which the committed flow builds
(cells and macros, nets hidden). Figures come from the records in
[runs/](runs/runs.rst): r21 is the repair of two reset faults (the ready
pins at the edge at which the logic resets, and the configuration load after
both resets), the flow of commit 8075915 to GDS, repeated byte for byte by
the CI run of that commit, and the whole sign-off run of its layout, with the
trials t14 to t21 that were not taken; r20 is the whole sign-off run of r19's
layout, and trials of short M5 supply taps and of later clocks for input
registers (t9 to t13); r19 is the flow of commit 35b7974 to GDS, the layout
of the frozen RTL; r18 to r06 are earlier layouts and trials, r05 the CI run
of commit c0b0a17, r04 the depth script on 551c2d1 and r01 the first
synthesis on 45eadd8. The current flow's figures are r21's, and commits
after 8075915 change only the documents, the picture, the pending list and
the clock report's print-out. Figures of earlier runs describe those runs'
layouts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random 64-byte reads | at least 2.4 reads per cycle | 2.587 (depth 2), 2.634 (9), 2.608 (14) | r21 sign-off, `make depth` in r21 |
| Clock period at SS, placed | 833 ps; placed worst slack within 5% (-42 ps) | WNS -24.6 ps with ideal clocks, within the 5% (r19: -56.1 ps) | r21 |
| Clock period at SS, routed | 833 ps, SIGNOFF PASS | whole sign-off of r21's layout: missed at SS in mode func by 23.3 ps at 28 input port endpoints (`port_rsp_ready` into four ports' `tags_freed`), met at TT (+65.3 ps) and FF (+111.6 ps) and in mode shift; flow: -16.1 ps (SS), +120.1 ps (FF) on extracted wires; r19's layout of the frozen RTL: +1.4 ps | r21, r20 |
| Hold | no violation at either corner | whole sign-off of r21's layout: met in both modes at every corner, +8.9 ps at worst (FF); flow: +41.3 ps (SS), +16.3 ps (FF) | r21 |
| Cells | about 85,000 | 147,356 at depth 2 (166,237 at depth 9), synthesis at high effort | r21 |
| Channel queue depth | nearest 85,000 cells within 2 to 14 | 2 | r01 |
| Utilization | 56% | 55.0% placed, 57% final (84,805 um2 with macros) | r21 |
| Outline | about 1.7:1, fixed at RTL freeze | frozen: core 501.07 x 294.84 um (147,736 um2), die 505.39 x 299.16 um (151,192 um2) | r06 |
| xbar_clk flops behind a regional gate | at least 85% | 95.2% | r21 |
| SLVT share of cells | at most 32% | 0.1% placed | r21 |
| Latency, port to channel | at most 9 cycles | 8 (`test=latency`) | r05 |
| Latency, channel to port once the tag is next | at most 8 cycles | 6 by the bench's count, which the interface's count never exceeds | r05 |
| Scan chains | 16 xbar_clk chains and 1 ring_clk chain | 16 chains of up to 2,139 flops and 56 in the ring chain, shift simulation passes | r21 |
| Equivalence of the flow's last netlist | proved | EQUIVALENT after both resets held for 4 cycles (final netlist, scan_en held at 0) | CI run of 8075915 |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | CI run of 8075915 |
| Coverage | 90% of lines and branches | 100% (844 lines) and 100% (283 branches) | CI run of 8075915 |
| Insertion delay at SS | at most 380 ps | 473.9 ps with derates (340.9 ps at FF); r19: 471.3 ps | r21 |
| Skew | at most 60 ps with derates, 30 ps target without | 113.4 ps with derates, 73.2 ps without (SS); 89.5 and 62.5 ps (FF); r19: 104.4 and 62.4 ps (SS) | r21 |
| Global routing | no overflow | 342 gcell edges over the capacity given after repair, all over the macro band, where a fifth of M6 is held back, and all with free tracks; r19: 122 | r21 |
| Detailed routing | no router violation | flow: none, no wiring fault; whole sign-off of r21's layout: routing, lvs and drc clean | r21 |
| Slew | within the sign-off's limit (320 ps) at every pin | whole sign-off of r21's layout: met in both modes at every corner, 282.8 ps at worst (SS) | r21 |
| IR drop | at most 2% per rail from the bump array | 2.15% (VDD), 2.55% (VSS) at 238.2 mW, fed at the bumps' 16 um pads, the memories at the specification's power; r19: 2.24% and 2.95%; trial t9 with supply taps (not taken, setup): 1.77% and 1.77% | r21, r20 (t9) |
| Sign-off | SIGNOFF PASS in both modes at both corners | not signed off: the whole run of r21's layout gave SIGNOFF FAIL, with 25 checks passed, slack and ir open under their pending rows, and clocks failed on a port register skew that no row named then; see Status | r21 |

## Status

The design is **not signed off**. The whole `signoff` run of r21's layout,
which the current flow builds from the repaired RTL, ended in 3 h 26 min with
SIGNOFF FAIL (r21 record): 25 checks passed, among them electrical,
parasitics, routing, lvs, drc, crossings, power, gatesim, mutants and goals;
slack was open under its pending row (setup -23.3 ps at SS in mode func, on
28 input port paths from `port_rsp_ready` into the `tags_freed` registers of
ports 2, 3, 4 and 6), ir was open under its row (2.15% on VDD and 2.55% on
VSS against 2%), and clocks failed on the port register skew of `xbar_clk`
(52.8 ps at SS, 46.3 at TT, 43.0 at FF against 41.65 ps, at port 6's
ungated tap), which no row named then and which now stands in the pending
list. The whole run of r19's layout, the frozen RTL's, ended OPEN on ir
alone (r20). The requirements put the command's reach at about 110,000
synthesised cells in one level on ASAP7, and the depth-2 netlist has
147,356.

| Check | r19, the frozen RTL (whole run, r20) | r21, the current flow (whole run) |
|---|---|---|
| slack | met at every corner in both modes: setup +1.4 ps at SS in mode func, hold +10.8 ps at FF | setup -23.3 ps at SS in mode func, 28 endpoints, all on input port paths (open); met at TT, FF and in mode shift; hold met, +8.9 ps at FF |
| electrical | met at every corner in both modes, slew 286.2 ps at worst against 320 ps | met at every corner in both modes, slew 282.8 ps at worst |
| parasitics | every net complete | every net complete |
| routing | clean: no violation, short or open | clean: no violation, short or open |
| lvs | no short or open | no short or open |
| drc | no rule broken in the 306 windows that the deck ran on | no rule broken in the 306 windows that the deck ran on |
| grid, placement, macros, corners | passed | passed |
| clocks | passed; port register skew 38.0 ps at SS against 41.65 ps | failed: port register skew 52.8 ps at SS, 46.3 ps at TT, 43.0 ps at FF |
| sdc, constrained, exceptions | passed | passed |
| crossings, goals, bench, mutants, gatesim, equiv, rtl | passed | passed, with the new synchronizer of `ring_rst_n` |
| power | passed, 243.5 mW | passed, 238.2 mW |
| ir | 2.24% VDD, 2.95% VSS, with the pads (open) | 2.15% VDD, 2.55% VSS, with the pads (open) |

Every miss stands in [signoff/pending](signoff/pending) with its figure, at
r21's figures: the sign-off's misses have the rows
`wolin_mxb:slack:setup/func/SS`, `wolin_mxb:clocks:port_skew/func/*/xbar_clk`
and `wolin_mxb:ir:drop/*`, the second added after the run; the other rows
stand for the cell count and for the targets that the project's own checks
measure. CI runs the flow to GDS, the
function checks and the early
checks of the sign-off command, and the project's own checks, which give
SIGNOFF PARTIAL, never PASS.

RTL freeze is declared at commit 44904f5 (specification, section RTL freeze),
with the outline above. A later RTL change needs a reason from a report, a
review or a failing test.

Closed: the specification and interface, the reference model, the whole RTL
at its planned size, the repair of two reset faults (the ready pins now fall
an edge before the logic behind them resets, and no configuration load starts
against a ring node that may not have taken its reset; r21), the
self-checking bench (twelve runs), the bench with late synchronizers (130
runs), the four-state runs with both resets at their minimum lengths at 16
ring_clk phases, the mutant and coverage checks (all in CI), the constraints
of both modes, the flow from synthesis to GDS as make stages with checkpoints
(scan swap and stitching, placement, the planned trunk with twelve regional
gates and leaf trees, global and detailed routing, ECO stage with repair
rounds and the removal of surplus hold buffers, fill, extraction, merged
GDS), a detailed route without violations and a final wiring without faults
(r21), equivalence of the final netlist after reset, the scan enable's slews
(r13 to r15), the bump array of the supply and its pads, the hand-off views
(`make handoff`, written from r21's database; the integration notes' checks
of them against the flat block were made on r14's), and the project's checks
of the floorplan, scan chains, gating share, Vt mix, utilization, four-state
reset, per-region clock tree and routed layout, each seen to fail on its bad
input in tests/cases.

Open:
- Sign-off: the whole run of r21's layout ends FAIL, with slack and ir open
  and clocks failed on the port register skew, whose row now stands (r21).
- Setup misses at SS on the new layout by 16.1 ps in the flow (23.3 ps in
  the sign-off), on 19 input port paths from `port_rsp_ready` into the
  `tags_freed` registers of ports 2, 3, 4 and 6. Those registers stand about
  220 um below their pins, and their leaf is clocked 61 ps before the port
  budgets' reference (r21). r19's layout of the frozen RTL met setup by
  1.4 ps on the same class of paths. A later clock for those registers at
  the ECO stage (`ECO_INPUT_CLOCK_DELAY`, t21) left -12.3 ps and made port
  5's output queue miss by 11.0 ps, so it is off.
- The port register skew of `xbar_clk` misses the sign-off's 41.65 ps on
  r21's layout (52.8 ps at SS, 46.3 ps at TT, 43.0 ps at FF): the registers
  of port 6's ungated tap arrive 53 ps after the mean at SS, behind the
  buffer that the flow adds to each ungated port tap for the input ports'
  setup (`FREE_TAP_DELAY`). r19's layout read 38.0 ps.
- The layout of every netlist of the repaired RTL is a new draw: at medium
  synthesis effort global routing ended 389 to 1,920 edges over capacity
  (t16 to t19), and the frozen RTL's netlist still gives r19 exactly.
- Global routing leaves 342 edges over the capacity that it is given (r21),
  since the flow holds back a fifth of M6 over the macro band, and the
  detailed router closes from them. The count moves with small changes to
  the placement: 75 in r13, 131 in r14, 229 in r15, 122 in r19.
- The clock tree misses the 380 ps insertion limit at SS (473.9 ps with
  derates; 340.9 ps at FF meets it) and the 60 ps skew limit (113.4 ps at SS
  and 89.5 ps at FF, with derates), and the 30 ps target without derates
  (73.2 ps, r21). r15's tree read 411.8 ps
  and 49.9 ps: the tree on r19's placement came out 45 ps later (r18), and
  the ungated port taps are one buffer later on purpose (r19). The leaf trees below the regional gates take 220 to 280 ps,
  since a region's registers spread over about 150 x 250 um. Wider wires on
  the tree's upper levels were tried (r14 trial n), but the global routes'
  estimate reads them as slower, so the repairs would work against them. A
  trunk repeater and sharper slew aims (r17 trials c1 to c6) improved the
  estimate after the tree by up to 11 ps, but the routed trees came out 26
  to 41 ps later than r15's, since the tree builder picked other levels.
- The static drop on r21's layout is 2.15% on VDD and 2.55% on VSS at
  238.2 mW against 2% (2.24% and 2.95% on r19's), fed at the bumps' 16 um
  pads, at the memories' power from the specification (the sign-off reads the memories' Liberty views
  without their placeholder power groups, `make views`). VDD's worst point
  lies at a clock buffer in the logic channel between port 4's and port 5's
  columns, and VSS's at a hold buffer on the core's lower edge, whose nearest VSS bumps
  stand 50 um away. On r15's grid both worst points (4.82% and 4.96%) lay at
  row ends beside the request buffer memories, up to 10.8 um from an M5
  strap of their rail; the flow now puts a short M5 strap at each such row
  end, a VDD strap on M6 along the core's lower and upper edges and denser
  straps over the request buffers (`SUPPLY_PATCHES`, r18 and r19). M5 straps
  every 2.7, 3.6 or 5.4 um over the whole core stopped global routing at 320
  to 603 edges over capacity (r17 trials t1 to t3). Short M5 taps where the
  cells' current along a rail would drop more than 1.5 mV, with a VSS strap
  on M6 along the core's lower edge (`SUPPLY_TAPS = 1`, flow/pdn_taps.tcl),
  took the drop to 1.77% on both rails in trial t9 (r20), but setup then
  missed by 8.5 ps after the ECO stage (t10), on input port paths into port
  2's and port 4's freed tags, whose registers took their clock 50 ps before
  the budgets' reference; a later clock for such registers
  (`INPUT_CLOCK_DELAY`, t12) lost more elsewhere. Both options are off.
  Grids measured before: r13's (9.45% and 14.48%), r14's (7.18% and 9.70%)
  and r15's.
- The cell count is 1.76 times the specification's estimate of 85,000 at the
  smallest accepted depth (signoff/pending, key `cells`). The registers set
  the count, and nothing was cut to reach it. The locked limits state
  `cells = 170000`, which differs from the specification's 85,000.
- Regional gate enable slacks on r15's final database (clock report): at SS
  setup 34.2 to 129.5 ps and hold 202.4 to 461.1 ps; at FF setup 224.4 to
  383.9 ps and hold 123.0 to 269.4 ps.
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
| `make ci` | The test command: the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow to GDS, the early sign-off on the placed DEF, the floorplan, target, scan, bump array, layout and clock checks against signoff/pending, equivalence of the final netlist with the RTL, the bench with late synchronizers, and the four-state runs of the RTL and the synthesized netlist at 16 ring_clk phases (about 1,800 s at 8 threads in the CI run of commit 8075915 on a clean checkout, beside the whole sign-off run, which wrote r21's final netlist and found it EQUIVALENT after both resets) |
| `make bench` | The bench's runs in Verilator, outside the sign-off command |
| `make bench-late-sync` | The bench built with a synchronizer model whose first stage may take a changed input an edge late: power-up runs from a forced and a random ring node state over 40 ring_clk phases, the reset edge runs and the reset runs (about a minute, in CI) |
| `make depth` | The workload at channel queue depths 2, 9 and 14 |
| `make synth`, `make floorplan`, `make scan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | Flow stages, each leaving a checkpoint under `build/`; `make final` also streams the GDS |
| `make picture` | The layout picture of the final design |
| `make clock-report`, `make check-layout` | The per-region clock report at both corners and the routed layout's check |
| `make handoff` | The views that chip integration takes (abstract LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode and the GDS), written into `build/handoff` from the final layout outside CI, as the Wolin-MXB integration notes describe under Hand-off views |
| `make model` | The Murphi models (outside CI, needs the `rumur` package) |
| `make signoff` | The whole sign-off run on the final layout (3 h 26 min on r21's layout and 4 h 5 min on r19's at `-j 6`, beside other work) |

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
