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

The picture shows the final layout of r10, which the committed flow builds
(cells and macros, nets hidden). Figures come from the records in
[runs/](runs/runs.rst): r10 is the flow of commit fa5d012 to GDS, repeated
exactly by its CI run; r09 the flow of commit 4d7f6b8 to GDS and the whole
sign-off run on that layout; r06 the first full pass; r07 the placement and
clock trials; r05 the CI run of commit c0b0a17; r04 the depth script on
551c2d1; r01 the first synthesis on 45eadd8. Figures of a later commit than
their run's are unchanged by it, since only documents and the pending list
changed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random 64-byte reads | at least 2.4 reads per cycle | 2.611 (depth 2), 2.597 (9), 2.580 (14) | r09 sign-off, r04 |
| Clock period at SS, placed | 833 ps; placed worst slack within 5% (-42 ps) | WNS -0.7 ps with ideal clocks | r10 (placement of r09) |
| Clock period at SS, routed | 833 ps, SIGNOFF PASS | flow: WNS -185.7 ps (SS), +121.0 ps (FF) on extracted wires (r10); sign-off on r09's layout: -143.7 ps at SS, met at TT and FF | r10, r09 |
| Hold | no violation at either corner | flow: +32.6 ps (SS), +10.5 ps (FF) (r10); sign-off on r09's layout: -24.5 ps (SS), -23.4 ps (TT), -28.3 ps (FF) at the ports | r10, r09 |
| Cells | about 85,000 | 149,968 at depth 2 (173,305 at depth 9) | r10, r01 |
| Channel queue depth | nearest 85,000 cells within 2 to 14 | 2 | r01 |
| Utilization | 56% | 54.9% placed, 57% final (84,837 um2 with macros) | r10 |
| Outline | about 1.7:1, fixed at RTL freeze | frozen: core 501.07 x 294.84 um (147,736 um2), die 505.39 x 299.16 um (151,192 um2) | r06 |
| xbar_clk flops behind a regional gate | at least 85% | 95.2% | r10 |
| SLVT share of cells | at most 32% | 0.1% placed | r10 |
| Latency, port to channel | at most 9 cycles | 8 (`test=latency`) | r05 |
| Latency, channel to port once the tag is next | at most 8 cycles | 6 by the bench's count, 7 counted from the beat's own arrival | r05 |
| Scan chains | 16 xbar_clk chains and 1 ring_clk chain | 16 chains of up to 2,139 flops and 56 in the ring chain, shift simulation passes | r10 |
| Equivalence of the flow's last netlist | proved | EQUIVALENT (final netlist, scan_en held at 0) | r10 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | r09 sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | r05 |
| Insertion delay at SS | at most 380 ps | 526.3 ps (366.1 ps at FF) | r10 |
| Skew | at most 60 ps with derates, 30 ps target without | 101.0 ps with derates, 59.7 ps without (SS); 79.3 and 50.7 ps (FF) | r10 |
| Global routing | no overflow | 0 edges short before repair, 1 after | r10 |
| Detailed routing | no router violation | 2,287 violations after mending, 61 wiring faults | r10 |
| IR drop | at most 2% per rail from the bump array | 22.3% (VDD), 32.3% (VSS) | r09 sign-off |
| Sign-off | SIGNOFF PASS in both modes at both corners | not signed off: the whole run of r09 fails slack, electrical, parasitics, ir, lvs and drc, and had not ended when this README was written (see Status) | r09 |

## Status

The design is **not signed off**. The whole `signoff` command ran once more,
on the routed layout of r09 (commit 4d7f6b8's flow), in both modes at all
corners (`-j 3`). After 9,679 s it had passed lock, size, design, structure,
bench, coverage, placement, equiv, rtl, gatesim, mutants, crossings, grid,
power, macros and corners, and failed slack (setup -143.7 ps at SS; hold
-24.5 to -28.3 ps at the ports), electrical (232 pins over the slew limit at
SS), parasitics (one open net), ir (22.3% and 32.3% static drop), lvs (431
shorts, 1 open) and drc (9 rules, at the crowded centre). Routing, clocks,
sdc, constrained, exceptions, levels, goals and faults had not reported when
this README was written: the sign-off's port audit of mode func at SS had
been through all 6,433 port bits once and a quarter of them again after more
than two hours, and the other checks waited behind it; the run did not end
within the session. Those checks are not judged here; the early sign-off on the placed
DEF, which CI runs, passes sdc, constrained and exceptions. Every miss seen
stands in [signoff/pending](signoff/pending) with its figure. CI runs the flow
to GDS, the function checks and the early checks of the sign-off command, and
the project's own checks, which give SIGNOFF PARTIAL, never PASS.

The committed flow (r10) differs from r09's layout: its clock tree and route
stages estimate the wires before reading the constraints, which choose the
port budgets' reference register by its clock arrival, and hold is then met at
both corners in the flow's reading; repair rounds on the global routes that
lose are taken back; the router's markers are mended. Its layout has not been
through the whole sign-off, so the sign-off rows of signoff/pending give
r09's figures.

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
  2,287 violations there (r10), and the channel-to-lane paths miss setup by up
  to 185.7 ps at SS on extracted wires. Two free sites beside each lane cell
  cut the violations to 1,691 and the worst slack to -111.1 ps, but lost total
  slack and clock insertion (r10, not taken). Closing needs a change of the
  response crossbar's placement or pipelining, with its reason from these
  reports.
- Repair on extracted wires gains nothing yet: on this crowded layout every
  round brought new router violations and was taken back (r10).
- The clock tree misses the 380 ps insertion limit at SS (526.3 ps) and the
  60 ps skew limit (101.0 ps with derates): the trunk to the branch point
  takes about 175 ps and the tree from the branch point to the taps about
  200 ps in four or five levels; trunk repeaters and a looser slew aim gained
  at most 15 ps (r09).
- The static drop is 22.3% on VDD and 32.3% on VSS (r09 sign-off), against
  2%, at 434 mW; the grid and its feed are not yet analysed.
- The sign-off's hold misses at the ports (r09) come from that layout's port
  budgets, mended in the flow since (r10) but not yet signed off. The
  sign-off's own port check (clocks: registers on port paths near the mean
  arrival) has not reported; in r10 the output queue registers of ports 1, 3,
  5 and 6 are clocked about 50 ps before the port budgets' reference.
- The whole sign-off run of r09 had not ended when this README was written
  (see above).
- The cell count is 1.76 times the specification's estimate of 85,000 at the
  smallest accepted depth (signoff/pending, key `cells`). The registers set
  the count, and nothing was cut to reach it. The locked limits state
  `cells = 170000`, which differs from the specification's 85,000.
- Regional gate enable slacks on r10's final database (clock report): at SS
  setup 24.8 to 96.7 ps and hold 177.5 to 492.0 ps; at FF setup 240.9 to
  394.7 ps and hold 94.5 to 277.8 ps.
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
| `make signoff` | The whole sign-off run on the final layout (over three hours at `-j 3`, and most of the machine's memory) |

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
