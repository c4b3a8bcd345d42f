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

The picture shows the final layout of r11, which the committed flow builds
(cells and macros, nets hidden). Figures come from the records in
[runs/](runs/runs.rst): r11 is the flow of commit 6f41219 to GDS, repeated
exactly by its CI run, and the sign-off runs on that layout; r10 the flow of
commit fa5d012, whose layout r11 shares up to the fill; r09 the flow of commit
4d7f6b8 and the first whole sign-off run; r06 the first full pass; r07 the
placement and clock trials; r05 the CI run of commit c0b0a17; r04 the depth
script on 551c2d1; r01 the first synthesis on 45eadd8. Figures of a later
commit than their run's are unchanged by it, since only documents, the
pending list and the sign-off's time-out and core count changed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random 64-byte reads | at least 2.4 reads per cycle | 2.611 (depth 2), 2.597 (9), 2.580 (14) | r09 sign-off, r04 |
| Clock period at SS, placed | 833 ps; placed worst slack within 5% (-42 ps) | WNS -0.7 ps with ideal clocks | r11 (placement of r09) |
| Clock period at SS, routed | 833 ps, SIGNOFF PASS | sign-off: -173.4 ps at SS in mode func (1,414 endpoints, 1,256 of them output queue registers behind `port_rsp_ready`), met at TT (+47.4 ps), FF (+109.5 ps) and in mode shift; flow: -186.0 ps (SS), +121.2 ps (FF) on extracted wires | r11 sign-off, r11 |
| Hold | no violation at either corner | sign-off: met in both modes, +35.9 ps (SS), +22.6 ps (TT), +4.8 ps (FF); flow: +32.6 ps (SS), +10.8 ps (FF) | r11 sign-off, r11 |
| Cells | about 85,000 | 149,968 at depth 2 (173,305 at depth 9) | r11, r01 |
| Channel queue depth | nearest 85,000 cells within 2 to 14 | 2 | r01 |
| Utilization | 56% | 54.9% placed, 57% final (84,837 um2 with macros) | r11 |
| Outline | about 1.7:1, fixed at RTL freeze | frozen: core 501.07 x 294.84 um (147,736 um2), die 505.39 x 299.16 um (151,192 um2) | r06 |
| xbar_clk flops behind a regional gate | at least 85% | 95.2% | r11 |
| SLVT share of cells | at most 32% | 0.1% placed | r11 |
| Latency, port to channel | at most 9 cycles | 8 (`test=latency`) | r05 |
| Latency, channel to port once the tag is next | at most 8 cycles | 6 by the bench's count, 7 counted from the beat's own arrival | r05 |
| Scan chains | 16 xbar_clk chains and 1 ring_clk chain | 16 chains of up to 2,139 flops and 56 in the ring chain, shift simulation passes | r11 |
| Equivalence of the flow's last netlist | proved | EQUIVALENT (final netlist, scan_en held at 0) | r11 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | r11 sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | r05 |
| Insertion delay at SS | at most 380 ps | 526.3 ps (366.2 ps at FF) | r11 |
| Skew | at most 60 ps with derates, 30 ps target without | 101.0 ps with derates, 59.7 ps without (SS); 79.3 and 50.7 ps (FF) | r11 |
| Global routing | no overflow | 0 edges short before repair, 1 after | r11 (routes of r10) |
| Detailed routing | no router violation | flow: 2,287 violations after mending, 61 wiring faults; sign-off: 2,530 markers, 832 shorts, 6 opens | r11, r11 sign-off |
| IR drop | at most 2% per rail from the bump array | 9.3% (VDD), 16.8% (VSS) at 235.9 mW, the memories at the specification's power | r11 sign-off |
| Sign-off | SIGNOFF PASS in both modes at both corners | not signed off: no whole run has ended yet; on r11's layout slack, electrical, parasitics, ir, routing, lvs and drc fail (see Status) | r11 sign-off |

## Status

The design is **not signed off**, and the whole `signoff` command has not yet
run to its end on one layout. It needs about five and a half hours on this machine for
this layout: its port audit searches about 73 port bits a minute, so the
audit of one mode takes about 3.2 h, and the router's rule checker, which
needs most of the machine's memory, runs after both audits. The sign-off
therefore has patience 6 (the 3 h time-out of patience 3 would stop an audit)
and five cores (with three, the audit of mode shift waited for that of mode
func). On r11's layout (commit 6f41219's flow) a first whole run with the old
settings was stopped after 1 h 43 min, and a second with the new ones after
1 h 16 min, once its two audits had started side by side, since neither could
end within the session. The routing check then ran alone (`--only routing`),
and power and ir again (`--only power,ir`) once the memories' views had lost
their placeholder power.

Together these runs passed lock, size, design, structure, placement, equiv,
bench, rtl, coverage, crossings, grid, gatesim, power, mutants, corners and
macros, and failed, each miss on the pending list:

| Check | r11 sign-off |
|---|---|
| slack | setup -173.4 ps at SS in mode func (1,414 endpoints); met at TT, FF and in mode shift; hold met everywhere |
| electrical | 221 pins over the slew limit at SS, 153 at TT, 134 at FF |
| parasitics | 6 nets without full parasitics (routing opens) |
| ir | 9.3% (VDD) and 16.8% (VSS) static drop at 235.9 mW (power and ir alone, memories at the specification's power); 22.4% and 32.4% at 434 mW before |
| routing | 2,530 router markers, 832 shorts, 6 opens, 2,493 of the markers beside the centre |
| lvs | 382 shorts, 6 opens |
| drc | 8 rules, 183 markers, mostly beside the centre |

Clocks, sdc, constrained, exceptions, levels, goals and faults have not
reported on the routed layout; the early sign-off on the placed DEF, which CI
runs, passes sdc, constrained and exceptions. Every miss stands in
[signoff/pending](signoff/pending) with its figure; the row for the clock
check carries the flow's own figure until the sign-off judges it. CI runs the
flow to GDS, the function checks and the early checks of the sign-off
command, and the project's own checks, which give SIGNOFF PARTIAL, never
PASS.

RTL freeze is declared at commit b6a4787 (specification, section RTL freeze),
with the outline above. A later RTL change needs a reason from a report, a
review or a failing test.

Closed: the specification and interface, the reference model, the whole RTL
at its planned size, the self-checking bench (eleven runs), its mutant and
coverage checks (in CI), the constraints of both modes, the flow from
synthesis to GDS as make stages with checkpoints (scan swap and stitching,
placement, the planned trunk with twelve regional gates and leaf trees, global
and detailed routing, ECO stage, fill, extraction, merged GDS),
equivalence of the final netlist, the bump array of the supply, and the
project's checks of the floorplan, scan chains, gating share, Vt mix,
utilization, four-state reset, per-region clock tree and routed layout, each
seen to fail on its bad input in tests/cases.

Open:
- Routing does not close: the placer gathers the lane multiplexers of all
  ports in the logic channels beside the centre, where the response buses
  from all eight channels meet. Global routing finds tracks for every edge
  before repair and leaves one short after it; the detailed router leaves
  2,287 violations there (r10, r11), the sign-off's checker 2,530 markers,
  most of them shorts and end-of-line keep-outs on M6, and register paths
  across the centre miss setup by up to 173.4 ps at SS in the sign-off. Two free sites beside
  each lane cell cut the violations to 1,691 and the worst slack to -111.1 ps,
  but lost total slack and clock insertion (r10, not taken). Closing needs a
  change of the response crossbar's placement or pipelining, with its reason
  from these reports.
- Most failing setup endpoints in the sign-off (1,256 of 1,414, worst
  -79.8 ps) are the output queue registers of ports 1, 3, 5, 6 and 7, on
  paths from `port_rsp_ready`, which enables every data bit of its queue.
- Repair on extracted wires gains nothing yet: on this crowded layout every
  round brought new router violations and was taken back (r10).
- The clock tree misses the 380 ps insertion limit at SS (526.3 ps) and the
  60 ps skew limit (101.0 ps with derates). The tree from the branch point to
  the gates takes 160 ps in four buffers and the leaf trees 140 ps in four
  more (r11); trunk repeaters and a looser slew aim gained at most 15 ps
  (r09).
- The static drop is 9.3% on VDD and 16.8% on VSS at 235.9 mW, against 2%
  (r11, power and ir alone). The sign-off now reads the memories' Liberty
  views without their placeholder power groups (`make views`), since it adds
  the specification's 0.9 and 1.6 mW to each memory; with those groups the
  memories counted twice (434 mW, 22.4% and 32.4%). The drop is worst in the
  16.5 um channels between the request buffer memories, where one M5 strap
  of each rail serves the channel, and is 2 to 10% elsewhere, so the grid
  needs M5 and M6 straps closer together and wider M8 and M9 straps.
- The sign-off's port check (clocks: registers on port paths near the mean
  arrival) has not reported; in the flow's clock report the output queue
  registers of ports 1, 3, 5 and 6 are clocked about 50 ps before the port
  budgets' reference.
- The whole sign-off has not run to its end on one layout (see Status); it
  must start at the beginning of a session.
- The cell count is 1.76 times the specification's estimate of 85,000 at the
  smallest accepted depth (signoff/pending, key `cells`). The registers set
  the count, and nothing was cut to reach it. The locked limits state
  `cells = 170000`, which differs from the specification's 85,000.
- Regional gate enable slacks on r11's final database (clock report): at SS
  setup 69.9 to 137.8 ps and hold 220.8 to 526.3 ps; at FF setup 270.6 to
  420.4 ps and hold 123.8 to 299.3 ps.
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
| `make synth`, `make floorplan`, `make scan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | Flow stages, each leaving a checkpoint under `build/`; `make final` also streams the GDS |
| `make picture` | The layout picture of the final design |
| `make clock-report`, `make check-layout` | The per-region clock report at both corners and the routed layout's check |
| `make model` | The Murphi models (outside CI, needs the `rumur` package) |
| `make signoff` | The whole sign-off run on the final layout (about five and a half hours at `-j 5`, and most of the machine's memory; the port audit of each mode alone takes about 3.2 h) |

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
