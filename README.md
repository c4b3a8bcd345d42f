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

The picture shows the final layout of r14, which the committed flow builds
(cells and macros, nets hidden). Figures come from the records in
[runs/](runs/runs.rst): r14 is the flow of commit bc5cfd9 to GDS, repeated
exactly by the CI run of that commit, and the sign-off of its slack,
electrical and parasitics alone, of its power and ir alone, of its
routing, lvs and drc alone, and of its grid, placement, macros and corners
alone; r13 is the flow of commit c751375 and the layout
that the sign-off judged for the same checks alone; r12 is the flow of commit d82cf3a, the
layout that the sign-off judged for slack, electrical, parasitics, routing,
lvs and drc alone and that a whole sign-off run judged in part; r11 the flow
of commit 6f41219 and the layout of the earlier whole runs; r10 the flow of
commit fa5d012; r09 the flow of commit 4d7f6b8; r06 the first full pass;
r07 the placement and clock trials; r05 the CI run of commit c0b0a17; r04
the depth script on 551c2d1; r01 the first synthesis on 45eadd8. Figures of
a later commit than their run's are unchanged by it, since only documents
and the pending list changed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random 64-byte reads | at least 2.4 reads per cycle | 2.611 (depth 2), 2.597 (9), 2.580 (14) | r09 sign-off, r04 |
| Clock period at SS, placed | 833 ps; placed worst slack within 5% (-42 ps) | WNS -27.4 ps with ideal clocks (r13: -46.7 ps) | r14 |
| Clock period at SS, routed | 833 ps, SIGNOFF PASS | sign-off of r14's layout (slack alone): -16.9 ps at SS in mode func, 34 endpoints, all on input port paths; met at TT, FF and in mode shift; flow: -6.5 ps (SS), +116.8 ps (FF) on extracted wires; r13's layout: -16.0 ps at 109 endpoints | r14 sign-off, r14, r13 sign-off |
| Hold | no violation at either corner | sign-off of r14's layout: met in both modes at every corner, +11.2 ps at worst; flow: +44.0 ps (SS), +18.6 ps (FF) | r14 sign-off, r14 |
| Cells | about 85,000 | 149,968 at depth 2 (173,305 at depth 9) | r11, r01 |
| Channel queue depth | nearest 85,000 cells within 2 to 14 | 2 | r01 |
| Utilization | 56% | 55.1% placed, 58% final (85,066 um2 with macros) | r14 |
| Outline | about 1.7:1, fixed at RTL freeze | frozen: core 501.07 x 294.84 um (147,736 um2), die 505.39 x 299.16 um (151,192 um2) | r06 |
| xbar_clk flops behind a regional gate | at least 85% | 95.2% | r14 |
| SLVT share of cells | at most 32% | 0.1% placed | r14 |
| Latency, port to channel | at most 9 cycles | 8 (`test=latency`) | r05 |
| Latency, channel to port once the tag is next | at most 8 cycles | 6 by the bench's count, 7 counted from the beat's own arrival | r05 |
| Scan chains | 16 xbar_clk chains and 1 ring_clk chain | 16 chains of up to 2,139 flops and 56 in the ring chain, shift simulation passes | r14 |
| Equivalence of the flow's last netlist | proved | EQUIVALENT (final netlist, scan_en held at 0) | r14 (CI run of bc5cfd9) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | r11 sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | r05 |
| Insertion delay at SS | at most 380 ps | 433.3 ps with derates (312.3 ps at FF); r13: 447.9 ps | r14 |
| Skew | at most 60 ps with derates, 30 ps target without | 93.9 ps with derates, 56.4 ps without (SS); 76.5 and 49.4 ps (FF); r13: 75.7 and 46.8 ps (SS) | r14 |
| Global routing | no overflow | 131 gcell edges over the capacity given after repair (a fifth of M6 held back over the macro band), none short of the layers' own tracks | r14 |
| Detailed routing | no router violation | flow: none, no wiring fault; sign-off of r14's layout: clean (routing and lvs run alone) | r14, r14 sign-off |
| Slew | within the sign-off's limit (320 ps) at every pin | sign-off of r14's layout: met in both modes at every corner | r14 sign-off |
| IR drop | at most 2% per rail from the bump array | 7.18% (VDD), 9.70% (VSS) at 238.6 mW, the memories at the specification's power; r13: 9.45% and 14.48% | r14 sign-off |
| Sign-off | SIGNOFF PASS in both modes at both corners | not signed off: no whole run has ended on one layout; see Status | r13 record |

## Status

The design is **not signed off**, and no whole `signoff` run has ended on
one layout. The fourth whole run, on r12's layout, started ten minutes into
a session and was stopped after 2 h 9 min (r13 record): its port audits, one
single-threaded session for each mode, search from each of the 6,433 port
bits in turn, twice, and had covered 3,469 and 3,808 bits of their first
pass at about 30 bits a minute, and the command's memory scheduler holds
routing, lvs, power and ir until they end. A whole run on this layout takes
about seven hours or more on this machine, longer than a session keeps
before it must land. The requirements put the command's reach at about
110,000 synthesised cells in one level on ASAP7, and the depth-2 netlist has
149,968.

Together the whole runs of r11's and r12's layouts passed lock, size,
design, structure, placement, equiv, bench, rtl, coverage, crossings, grid,
gatesim, power, mutants, corners and macros, and on r12's layout also
parasitics and drc. Clocks, sdc, constrained, exceptions, levels, goals,
faults and record have not reported on a routed layout; the early sign-off
on the placed DEF, which CI runs, passes sdc, constrained and exceptions. The
checks run alone on r13's and r14's layouts give:

| Check | r13 | r14 (the current flow) |
|---|---|---|
| slack | setup -16.0 ps at SS in mode func, 109 endpoints, all on input port paths; hold met (+13.8 ps) | setup -16.9 ps at SS in mode func, 34 endpoints, all on input port paths; hold met (+11.2 ps) |
| electrical | met at every corner in both modes | met at every corner in both modes |
| parasitics | every net complete | every net complete |
| routing | clean: no marker, short or open | clean |
| lvs | no short or open | no short or open |
| drc | no rule broken in the 306 windows that the deck ran on | no rule broken in the 306 windows that the deck ran on |
| grid, placement, macros, corners | not run alone (passed in the whole run of r12's layout) | passed |
| power | passed, 237.7 mW | passed, 238.6 mW |
| ir | 9.45% VDD, 14.48% VSS against 2% | 7.18% VDD, 9.70% VSS against 2% |

Every miss stands in [signoff/pending](signoff/pending) with its figure;
rows of checks that have not judged r14's layout keep the figures of the
layout that they judged and say so. CI runs the flow to GDS, the function
checks and the early checks of the sign-off command, and the project's own
checks, which give SIGNOFF PARTIAL, never PASS.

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
(r14), equivalence of the final netlist, the scan enable's slews (r13 and
r14), the placed slack target (r14), the bump array of the supply, and the project's checks of the floorplan, scan
chains, gating share, Vt mix, utilization, four-state reset, per-region clock
tree and routed layout, each seen to fail on its bad input in tests/cases.

Open:
- No whole sign-off run can end within a session on this layout (see
  Status); the port audits and the memory scheduler set the time. On r14's
  layout the sign-off has run slack, electrical, parasitics, routing, lvs,
  drc, power, ir, grid, placement, macros and corners, as checks alone.
- Setup misses by 16.9 ps at SS in the sign-off of r14's layout (6.5 ps on
  the flow's extracted wires), at 34 endpoints, all on input port paths:
  `port_req_valid` and `port_req_data` into the port ingress registers, and
  `port_rsp_ready` into port 2's freed-tag registers. The capture register
  of the worst path is clocked 55 ps before the register that the port
  budgets refer to once the late and early derates are applied, and the path
  takes 275 ps from `port_req_valid[5]`. A later clock at the ingress
  registers would cost their own paths to `port_req_ready`, which have 0.6 to
  59 ps to spare on r14's extracted wires (the flow's reading). Fences that held the ingress registers
  under their pins cost global routing its overflow or 110 ps of slack (r13
  trials).
- Global routing leaves 131 edges over the capacity that it is given, since
  the flow holds back a fifth of M6 over the macro band; the router reports
  none short of the layers' own tracks, and the detailed router closes. The
  count moves with small changes to the placement: 75 in r13, 112 and 283 in
  r14's trials.
- The clock tree misses the 380 ps insertion limit at SS (433.3 ps with
  derates; 312.3 ps at FF meets it) and the 60 ps skew limit (93.9 ps at SS,
  76.5 ps at FF, with derates), and the 30 ps target without derates
  (56.4 ps). The leaf trees below the regional gates take 220 to 280 ps,
  since a region's registers spread over about 150 x 250 um. Wider wires on
  the tree's upper levels were tried (r14 trial n), but the global routes'
  estimate reads them as slower, so the repairs would work against them.
- The static drop on r14's layout is 7.18% on VDD and 9.70% on VSS at
  238.6 mW (power and ir alone) against 2%, at the memories' power from the
  specification (the sign-off reads the memories' Liberty views without
  their placeholder power groups, `make views`); the mean drop is 12.8 and
  11.8 mV. The wider M8 and M9 straps and the denser M7 straps of r14 halved
  the mean drop (r14 record, with the share of each layer). M5 now takes the
  largest share, VDD's outermost M6 straps stand 16 and 19 um inside the
  core's edges, and the worst points lie among the regional gates and clock
  buffers in the rows between the request buffer and reorder memories near
  the centre, where the core grid's M5 straps stop at the memories and the
  memories' own straps do not reach. M5 and M6 carry
  signals, and denser straps there cost the routing (r12 record); one more
  VDD strap near each edge moved the placement so that global routing failed
  (r14 trial c).
- The cell count is 1.76 times the specification's estimate of 85,000 at the
  smallest accepted depth (signoff/pending, key `cells`). The registers set
  the count, and nothing was cut to reach it. The locked limits state
  `cells = 170000`, which differs from the specification's 85,000.
- Regional gate enable slacks on r14's final database (clock report): at SS
  setup 11.7 to 110.1 ps and hold 248.0 to 487.4 ps; at FF setup 205.8 to
  385.5 ps and hold 148.5 to 273.5 ps.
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
| `make ci` | The test command: the sign-off command's function checks (lock, design, bench, mutants, coverage), the flow to GDS, the early sign-off on the placed DEF, the floorplan, target, scan, bump array, layout and clock checks against signoff/pending, equivalence of the final netlist with the RTL, and the four-state runs (2,228 s at 8 threads in the CI run of r14) |
| `make bench` | The bench's runs in Verilator, outside the sign-off command |
| `make depth` | The workload at channel queue depths 2, 9 and 14 |
| `make synth`, `make floorplan`, `make scan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | Flow stages, each leaving a checkpoint under `build/`; `make final` also streams the GDS |
| `make picture` | The layout picture of the final design |
| `make clock-report`, `make check-layout` | The per-region clock report at both corners and the routed layout's check |
| `make handoff` | The views that chip integration takes (abstract LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode and the GDS), written into `build/handoff` from the final layout outside CI, as the Wolin-MXB integration notes describe under Hand-off views |
| `make model` | The Murphi models (outside CI, needs the `rumur` package) |
| `make signoff` | The whole sign-off run on the final layout (seven hours or more on this layout, and most of the machine's memory; the port audits of the two modes set the time, see Status) |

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
