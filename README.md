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

The picture shows the final layout of r19, which the committed flow builds
(cells and macros, nets hidden). Figures come from the records in
[runs/](runs/runs.rst): r20 is the whole sign-off run of r19's layout, and
trials of short M5 supply taps at strong cells and of later clocks for input
registers (t9 to t13), which were not taken; r19 is the flow of commit
35b7974 to GDS, with
straps at row ends and the ungated port taps one buffer later, and the
sign-off of its slack, power and ir; r18 is a trial of the same grid without
the later taps, to GDS, and the sign-off of its slack, power and ir; r17 is the sign-off of power and ir on r15's layout
with the bumps' pads as sources, and trials of the supply grid and the clock
tree that were not taken; r15 is the flow of commit ad7643f to GDS, repeated
exactly by the CI run of commit f90e34c, and the sign-off of its slack,
electrical, parasitics, power and ir; r16 is the whole sign-off run of r14's
layout; r14 is the flow of commit bc5cfd9 to GDS and the sign-off of its slack,
electrical and parasitics alone, of its power and ir alone, of its
routing, lvs and drc alone, and of its grid, placement, macros and corners
alone; r13 is the flow of commit c751375 and the layout
that the sign-off judged for the same checks alone; r12 is the flow of commit d82cf3a, the
layout that the sign-off judged for slack, electrical, parasitics, routing,
lvs and drc alone and that a whole sign-off run judged in part; r11 the flow
of commit 6f41219 and the layout of the earlier whole runs; r10 the flow of
commit fa5d012; r09 the flow of commit 4d7f6b8; r06 the first full pass;
r07 the placement and clock trials; r05 the CI run of commit c0b0a17; r04
the depth script on 551c2d1; r01 the first synthesis on 45eadd8. The
current flow's figures are r19's, and commits after 35b7974 change only the
documents, the picture, the pending list, the equivalence job (from both
resets since commit 9b2a189) and flow options that are off by default
(`SUPPLY_TAPS`, `INPUT_CLOCK_DELAY`); the CI runs of commits 65a5e13 and
6449432 repeated r19's final netlist byte for byte. Figures of earlier runs
describe those runs' layouts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random 64-byte reads | at least 2.4 reads per cycle | 2.611 (depth 2), 2.597 (9), 2.580 (14) | r09 sign-off, r04 |
| Clock period at SS, placed | 833 ps; placed worst slack within 5% (-42 ps) | WNS -56.1 ps with ideal clocks, outside the 5% (r15: -9.5 ps) | r19 |
| Clock period at SS, routed | 833 ps, SIGNOFF PASS | whole sign-off of r19's layout: met at every corner in both modes, +1.4 ps at SS in mode func; flow: +7.1 ps (SS), +108.5 ps (FF) on extracted wires; r15's layout: +5.7 ps; r14's: -16.9 ps at 34 endpoints | r20, r19, r15 sign-off, r16 |
| Hold | no violation at either corner | whole sign-off of r19's layout: met in both modes at every corner, +10.8 ps at worst (FF); flow: +41.5 ps (SS), +20.1 ps (FF) | r20, r19 |
| Cells | about 85,000 | 149,968 at depth 2 (173,305 at depth 9) | r11, r01 |
| Channel queue depth | nearest 85,000 cells within 2 to 14 | 2 | r01 |
| Utilization | 56% | 55.1% placed, 58% final (86,105 um2 with macros) | r19 |
| Outline | about 1.7:1, fixed at RTL freeze | frozen: core 501.07 x 294.84 um (147,736 um2), die 505.39 x 299.16 um (151,192 um2) | r06 |
| xbar_clk flops behind a regional gate | at least 85% | 95.2% | r19 |
| SLVT share of cells | at most 32% | 0.1% placed | r19 |
| Latency, port to channel | at most 9 cycles | 8 (`test=latency`) | r05 |
| Latency, channel to port once the tag is next | at most 8 cycles | 6 by the bench's count, 7 counted from the beat's own arrival | r05 |
| Scan chains | 16 xbar_clk chains and 1 ring_clk chain | 16 chains of up to 2,139 flops and 56 in the ring chain, shift simulation passes | r19 |
| Equivalence of the flow's last netlist | proved | EQUIVALENT after both resets held for 4 cycles (final netlist, scan_en held at 0); from any power-up state it was EQUIVALENT in the CI run of 35b7974 and gave no answer in the CI run of commit 106e693 | CI runs of 65a5e13 and 6449432 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | r11 sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | r05 |
| Insertion delay at SS | at most 380 ps | 471.3 ps with derates (343.7 ps at FF); r15: 411.8 ps | r19 |
| Skew | at most 60 ps with derates, 30 ps target without | 104.4 ps with derates, 62.4 ps without (SS); 83.4 and 52.9 ps (FF); r15: 85.3 and 49.9 ps (SS) | r19 |
| Global routing | no overflow | 122 gcell edges over the capacity given after repair (a fifth of M6 held back over the macro band); r15: 229 | r19 |
| Detailed routing | no router violation | flow: none, no wiring fault; whole sign-off of r19's layout: routing, lvs and drc clean | r19, r20 |
| Slew | within the sign-off's limit (320 ps) at every pin | whole sign-off of r19's layout: met in both modes at every corner, 286.2 ps at worst (SS) | r20 |
| IR drop | at most 2% per rail from the bump array | 2.24% (VDD), 2.95% (VSS) at 243.5 mW, fed at the bumps' 16 um pads, the memories at the specification's power; trial t9 with supply taps (not taken, setup): 1.77% and 1.77%; r15's grid: 4.82% and 4.96% (5.22% and 5.46% fed at one point a bump); r14: 7.18% and 9.70% | r19 sign-off, r20 (t9), r17 sign-off |
| Sign-off | SIGNOFF PASS in both modes at both corners | not signed off: the whole run of r19's layout gave SIGNOFF OPEN, with 27 checks passed and ir open under its pending row; see Status | r20 |

## Status

The design is **not signed off**. The whole `signoff` run of r19's layout,
which the current flow builds, ended in 4 h 5 min with SIGNOFF OPEN (r20
record): 27 checks passed, among them slack (setup +1.4 ps at SS in mode
func, hold +10.8 ps at FF), electrical, parasitics, routing, lvs, drc,
clocks, crossings, power and goals, and ir was open under its pending row
(2.24% on VDD and 2.95% on VSS against 2%). The first whole run to end
judged r14's layout in 4 h 35 min (r16 record) and gave SIGNOFF FAIL, with
slack and ir open and a stale pending row. In both runs the port audits, one
single-threaded session for each mode, set the length. The requirements put
the command's reach at about 110,000 synthesised cells in one level on
ASAP7, and the depth-2 netlist has 149,968.

| Check | r14 (whole run, r16) | r15 (checks alone) | r19, the current flow (whole run, r20) |
|---|---|---|---|
| slack | setup -16.9 ps at SS in mode func, 34 endpoints, all on input port paths; hold met (+11.2 ps) | met at every corner in both modes: setup +5.7 ps at SS in mode func, hold +10.2 ps at FF | met at every corner in both modes: setup +1.4 ps at SS in mode func, hold +10.8 ps at FF |
| electrical | met at every corner in both modes | met at every corner in both modes | met at every corner in both modes, slew 286.2 ps at worst against 320 ps |
| parasitics | every net complete | every net complete | every net complete |
| routing | clean: no marker, short or open | not run | clean: no violation, short or open |
| lvs | no short or open | not run | no short or open |
| drc | no rule broken in the 306 windows that the deck ran on | not run | no rule broken in the 306 windows that the deck ran on |
| grid, placement, macros, corners | passed | not run | passed |
| clocks, sdc, constrained, exceptions | passed (the clocks row failed as stale) | not run | passed; port register skew 38.0 ps at SS against 41.65 ps |
| crossings, goals, bench, mutants, gatesim, equiv, rtl | passed | not run | passed |
| power | passed, 238.6 mW | passed, 238.5 mW | passed, 243.5 mW |
| ir | 7.18% VDD, 9.70% VSS against 2% | 5.22% VDD, 5.46% VSS; 4.82% and 4.96% with the bumps' pads as sources (r17) | 2.24% VDD, 2.95% VSS, with the pads (open) |

Every miss stands in [signoff/pending](signoff/pending) with its figure, at
r19's figures: the sign-off's open check, ir, has the row
`wolin_mxb:ir:drop/*`; the other rows stand for the cell count and for the
targets that the project's own checks measure. CI runs the flow to GDS, the
function checks and the early
checks of the sign-off command, and the project's own checks, which give
SIGNOFF PARTIAL, never PASS.

RTL freeze is declared at commit b6a4787 (specification, section RTL freeze),
with the outline above. A later RTL change needs a reason from a report, a
review or a failing test.

Closed: the specification and interface, the reference model, the whole RTL
at its planned size, the self-checking bench (eleven runs), its mutant and
coverage checks (in CI), the constraints of both modes, the flow from
synthesis to GDS as make stages with checkpoints (scan swap and stitching,
placement, the planned trunk with twelve regional gates and leaf trees, global
and detailed routing, ECO stage with repair rounds and the removal of surplus
hold buffers, fill, extraction, merged GDS), a detailed route without
violations and a final wiring without faults (r19), the whole sign-off run
of r19's layout with every check but ir passed (r20), equivalence of the
final netlist after reset, the scan enable's
slews (r13 to r15), the bump array of the supply and its pads, the hand-off views (`make handoff`, written from r19's database in r20; the
integration notes' checks of them against the flat block were made on r14's), and the
project's checks of the floorplan, scan chains, gating share, Vt mix,
utilization, four-state reset, per-region clock tree and routed layout, each
seen to fail on its bad input in tests/cases.

Open:
- Sign-off: the whole run of r19's layout ends OPEN on ir alone (r20); the
  drop is the one sign-off check that the design misses.
- Setup in the sign-off has 1.4 ps to spare at SS, on `port_req_valid[5]`
  into port 5's ready register, the path that binds every run (r14 -16.9,
  r15 +5.7, r18 -10.4 ps), so a later placement can lose it. The supply
  tap trials (r20) lost it on the same class of paths, by 2.3 to 8.6 ps.
- The placed WNS with ideal clocks is -56.1 ps (r19), outside the 5% of the
  period (-42 ps) that r05 to r15 kept; r15's placement read -9.5 ps. Every
  part of the supply patches moved it (-18.3 to -47.7 ps, r18 record).
- Global routing leaves 122 edges over the capacity that it is given (r19),
  since the flow holds back a fifth of M6 over the macro band, and the
  detailed router closes from them. The count moves with small changes to
  the placement: 75 in r13, 131 in r14, 229 in r15, 90 in r18's trial.
- The clock tree misses the 380 ps insertion limit at SS (471.3 ps with
  derates; 343.7 ps at FF meets it) and the 60 ps skew limit (104.4 ps at SS and 83.4 ps at FF, with derates),
  and the 30 ps target without derates (62.4 ps). r15's tree read 411.8 ps
  and 49.9 ps: the tree on r19's placement came out 45 ps later (r18), and
  the ungated port taps are one buffer later on purpose (r19). The leaf trees below the regional gates take 220 to 280 ps,
  since a region's registers spread over about 150 x 250 um. Wider wires on
  the tree's upper levels were tried (r14 trial n), but the global routes'
  estimate reads them as slower, so the repairs would work against them. A
  trunk repeater and sharper slew aims (r17 trials c1 to c6) improved the
  estimate after the tree by up to 11 ps, but the routed trees came out 26
  to 41 ps later than r15's, since the tree builder picked other levels.
- The static drop on r19's layout is 2.24% on VDD and 2.95% on VSS at
  243.5 mW against 2%, fed at the bumps' 16 um pads, at the memories' power
  from the specification (the sign-off reads the memories' Liberty views
  without their placeholder power groups, `make views`). VDD's worst point
  lies at a clock buffer in the logic channel between port 6's and port 7's
  columns, and VSS's along the core's lower edge, whose nearest VSS bumps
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
- Three mutants survive, and no check drawn from the interface catches them.
  Every top-level output was traced in every cycle of the bench's eleven runs
  against hand-written copies of the mutated RTL. The one in the request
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
- The design is one level, so flat timing across a hierarchy does not apply.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow to GDS, the early sign-off on the placed DEF, the floorplan, target, scan, bump array, layout and clock checks against signoff/pending, equivalence of the final netlist with the RTL, and the four-state runs (1,764 s at 8 threads in the CI run of commit 6449432 on a clean checkout, which repeated r19's final netlist byte for byte and found it EQUIVALENT after both resets) |
| `make bench` | The bench's runs in Verilator, outside the sign-off command |
| `make depth` | The workload at channel queue depths 2, 9 and 14 |
| `make synth`, `make floorplan`, `make scan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | Flow stages, each leaving a checkpoint under `build/`; `make final` also streams the GDS |
| `make picture` | The layout picture of the final design |
| `make clock-report`, `make check-layout` | The per-region clock report at both corners and the routed layout's check |
| `make handoff` | The views that chip integration takes (abstract LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode and the GDS), written into `build/handoff` from the final layout outside CI, as the Wolin-MXB integration notes describe under Hand-off views |
| `make model` | The Murphi models (outside CI, needs the `rumur` package) |
| `make signoff` | The whole sign-off run on the final layout (4 h 5 min on r19's layout at `-j 6`, and 4 h 35 min on r14's at `-j 8`, beside other work; the port audits of the two modes set the time, see Status) |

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
