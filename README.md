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

The picture shows the final layout of r12, which the committed flow builds
(cells and macros, nets hidden). Figures come from the records in
[runs/](runs/runs.rst): r12 is the flow of commit d82cf3a to GDS, repeated
exactly by the CI run of commit ee146dd, and the sign-off of its slack,
electrical and parasitics alone; r11 is the flow of commit 6f41219 and the layout that
the whole sign-off run of commit b44dd84 judged; r10 the flow of commit
fa5d012, whose layout r11 shares up to the fill; r09 the flow of commit
4d7f6b8; r06 the first full pass; r07 the placement and clock trials; r05
the CI run of commit c0b0a17; r04 the depth script on 551c2d1; r01 the first
synthesis on 45eadd8. Figures of a later commit than their run's are
unchanged by it, since only documents and the pending list changed. No whole
sign-off run has judged r12's layout yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random 64-byte reads | at least 2.4 reads per cycle | 2.611 (depth 2), 2.597 (9), 2.580 (14) | r09 sign-off, r04 |
| Clock period at SS, placed | 833 ps; placed worst slack within 5% (-42 ps) | WNS -27.4 ps with ideal clocks | r12 |
| Clock period at SS, routed | 833 ps, SIGNOFF PASS | sign-off of r12's layout (slack alone): -34.5 ps at SS in mode func, 93 endpoints, all on input port paths; met at TT, FF and in mode shift; flow: -20.6 ps (SS), +138.6 ps (FF) on extracted wires; whole sign-off runs of r11's layout: -173.4 ps at SS in mode func (1,414 endpoints) | r12 sign-off, r12, r11 sign-off |
| Hold | no violation at either corner | sign-off of r12's layout: met in both modes at every corner, +14.2 ps at worst; flow: +44.5 ps (SS), +20.1 ps (FF) | r12 sign-off, r12 |
| Cells | about 85,000 | 149,968 at depth 2 (173,305 at depth 9) | r11, r01 |
| Channel queue depth | nearest 85,000 cells within 2 to 14 | 2 | r01 |
| Utilization | 56% | 55.2% placed, 58% final (85,360 um2 with macros) | r12 |
| Outline | about 1.7:1, fixed at RTL freeze | frozen: core 501.07 x 294.84 um (147,736 um2), die 505.39 x 299.16 um (151,192 um2) | r06 |
| xbar_clk flops behind a regional gate | at least 85% | 95.2% | r12 |
| SLVT share of cells | at most 32% | 0.1% placed | r12 |
| Latency, port to channel | at most 9 cycles | 8 (`test=latency`) | r05 |
| Latency, channel to port once the tag is next | at most 8 cycles | 6 by the bench's count, 7 counted from the beat's own arrival | r05 |
| Scan chains | 16 xbar_clk chains and 1 ring_clk chain | 16 chains of up to 2,139 flops and 56 in the ring chain, shift simulation passes | r12 |
| Equivalence of the flow's last netlist | proved | EQUIVALENT (final netlist, scan_en held at 0) | r12 (CI run of ee146dd) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | r11 sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | r05 |
| Insertion delay at SS | at most 380 ps | 456.9 ps with derates (311.1 ps at FF) | r12 |
| Skew | at most 60 ps with derates, 30 ps target without | 98.6 ps with derates, 58.5 ps without (SS); 71.6 and 45.1 ps (FF) | r12 |
| Global routing | no overflow | 80 gcell edges over the capacity given after repair (a fifth of M6 held back over the macro band), none short of the layers' own tracks | r12 |
| Detailed routing | no router violation | flow: none, no wiring fault; sign-off of r11's layout: 2,530 markers, 832 shorts, 6 opens; r12's layout: clean (routing and lvs run alone) | r12, r11 sign-off |
| Slew | within the sign-off's limit (320 ps) at every pin | sign-off of r12's layout: 25 pins over at SS (worst 395 ps), on the scan enable's tree; met at TT and FF | r12 sign-off |
| IR drop | at most 2% per rail from the bump array | 9.3% (VDD), 16.8% (VSS) at 235.9 mW, the memories at the specification's power | r11 sign-off |
| Sign-off | SIGNOFF PASS in both modes at both corners | not signed off: no whole run has ended on one layout; see Status | r11 sign-off |

## Status

The design is **not signed off**, and no whole `signoff` run has ended on
one layout. The third whole run, on r11's layout and started at the
beginning of a session, was stopped after 4 h 36 min: its port audits, one
for each mode, had finished their first pass over the 6,433 port bits and
were half through their second at 25 to 33 bits a minute, so the whole run
takes about seven and a half hours on this machine, longer than a session
leaves before it must land (r11 record). The requirements put the command's
reach at about 110,000 synthesised cells in one level on ASAP7, and the
depth-2 netlist has 149,968. The sign-off has patience 6 and five cores.

Together the whole runs of r11's layout passed lock, size, design,
structure, placement, equiv, bench, rtl, coverage, crossings, grid, gatesim,
power, mutants, corners and macros, and failed, each miss on the pending
list at the time, slack, electrical, parasitics, ir, routing, lvs and drc.
Clocks, sdc, constrained, exceptions, levels, goals, faults and record have
not reported on a routed layout; the early sign-off on the placed DEF, which
CI runs, passes sdc, constrained and exceptions. On r12's layout, which the
flow now builds, the sign-off has run slack, electrical and parasitics
alone, and routing, lvs and drc alone:

| Check | r11 (whole runs) | r12 (checks run alone) |
|---|---|---|
| slack | setup -173.4 ps at SS in mode func, 1,414 endpoints | setup -34.5 ps at SS in mode func, 93 endpoints, all on input port paths; hold met |
| electrical | 221 pins over the slew limit at SS, 153 at TT, 134 at FF | 25 pins over at SS on the scan enable's tree, worst 395 ps; TT and FF met |
| parasitics | 6 nets without full parasitics | every net complete |
| routing | 2,530 router markers, 832 shorts, 6 opens | clean: no marker, short or open |
| lvs | 382 shorts, 6 opens | no short or open: the GDS's metal and vias connect the netlist's pins |
| drc | 8 rules, 183 markers | no rule broken in the 306 windows that the deck ran on |
| ir | 9.3% (VDD), 16.8% (VSS) at 235.9 mW | not run (same grid) |

Every miss stands in [signoff/pending](signoff/pending) with its figure;
rows of checks that have not judged r12's layout keep r11's figures and say
so. CI runs the flow to GDS, the function checks and the early checks of the
sign-off command, and the project's own checks, which give SIGNOFF PARTIAL,
never PASS.

RTL freeze is declared at commit b6a4787 (specification, section RTL freeze),
with the outline above. A later RTL change needs a reason from a report, a
review or a failing test.

Closed: the specification and interface, the reference model, the whole RTL
at its planned size, the self-checking bench (eleven runs), its mutant and
coverage checks (in CI), the constraints of both modes, the flow from
synthesis to GDS as make stages with checkpoints (scan swap and stitching,
placement, the planned trunk with twelve regional gates and leaf trees, global
and detailed routing, ECO stage with repair rounds, fill, extraction, merged
GDS), a detailed route without violations and a final wiring without faults
(r12), equivalence of the final netlist, the bump array of the supply, and the
project's checks of the floorplan, scan chains, gating share, Vt mix,
utilization, four-state reset, per-region clock tree and routed layout, each
seen to fail on its bad input in tests/cases.

Open:
- No whole sign-off run has judged r12's layout; only slack, electrical,
  parasitics, routing, lvs and drc have run on it, as checks alone; routing,
  lvs, drc and parasitics pass there.
- Setup misses by 20.6 ps at SS on r12's extracted wires, at 8 endpoints,
  all on input port paths (`port_req_valid` of ports 5 and 4 into their
  ingress registers, `port_rsp_ready` of ports 6 and 7 into their output
  queues, two `port_req_data` bits); no register-to-register path fails.
  On r11's layout the output queue registers were clocked about 50 ps before
  the register that the port budgets refer to, and `port_rsp_ready` ran
  through 112 ps of hold buffers on its trunk before it fanned out (r12
  record).
- Global routing leaves 80 edges over the capacity that it is given, since
  the flow holds back a fifth of M6 over the macro band; the router reports
  none short of the layers' own tracks, and the detailed router closes.
- The clock tree misses the 380 ps insertion limit at SS (456.9 ps with
  derates) and the 60 ps skew limit (98.6 ps at SS, 71.6 ps at FF, with
  derates), and the 30 ps target without derates (58.5 ps). The gates now
  stand 0.7 of the way from their strips toward the branch point, which cut
  the insertion from 526.3 ps (r11).
- The static drop on r11's layout is 9.3% on VDD and 16.8% on VSS at 235.9 mW (power and ir alone) against 2%, at the memories'
  power from the specification (the sign-off reads the memories' Liberty
  views without their placeholder power groups, `make views`). The drop is
  worst in the 16.5 um channels between the request buffer memories, where one
  M5 strap of each rail serves the channel. A study on r09's layout, outside
  the flow, put the drop of M1 to M4 alone at 2.7% with every layer from M5 up
  at no resistance, so the rails and their connections below M5 need work as
  well as closer M5 and M6 straps and wider M8 and M9 straps.
- No whole sign-off run can end within a session on this layout (about
  seven and a half hours, see Status); the port audits set the time. Closing
  this needs a smaller design or a run that the machine can keep for that
  long.
- 25 pins over the slew limit at SS on r12's layout, on the scan enable's
  tree: the flow reads 205.6 ps where the sign-off reads 395 ps at the worst
  pin, so the flow's slew aim needs a margin (r12 record).
- The cell count is 1.76 times the specification's estimate of 85,000 at the
  smallest accepted depth (signoff/pending, key `cells`). The registers set
  the count, and nothing was cut to reach it. The locked limits state
  `cells = 170000`, which differs from the specification's 85,000.
- Regional gate enable slacks on r12's final database (clock report): at SS
  setup 22.2 to 83.4 ps and hold 245.1 to 464.7 ps; at FF setup 221.5 to
  387.4 ps and hold 140.7 to 271.2 ps.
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
| `make ci` | The test command: the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow to GDS, the early sign-off on the placed DEF, the floorplan, target, scan, bump array, layout and clock checks against signoff/pending, equivalence of the final netlist with the RTL, and the four-state runs (1,839 s at 8 threads in the CI run of r12) |
| `make bench` | The bench's runs in Verilator, outside the sign-off command |
| `make depth` | The workload at channel queue depths 2, 9 and 14 |
| `make synth`, `make floorplan`, `make scan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | Flow stages, each leaving a checkpoint under `build/`; `make final` also streams the GDS |
| `make picture` | The layout picture of the final design |
| `make clock-report`, `make check-layout` | The per-region clock report at both corners and the routed layout's check |
| `make model` | The Murphi models (outside CI, needs the `rumur` package) |
| `make signoff` | The whole sign-off run on the final layout (about seven and a half hours at `-j 5` on r11's layout, and most of the machine's memory; the port audit of each mode alone takes about six hours) |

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
