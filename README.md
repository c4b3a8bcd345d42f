# Wolin-MXB

Wolin-MXB is the port-to-channel memory crossbar for one quarter of an HBM3
stack. Eight L2-slice ports on the north edge send 64-byte reads and writes,
which are hashed to eight pseudo-channel controllers on the south edge and
matched to them by an iSLIP allocator. Responses return through a response
crossbar and per-port reorder buffers in request order. A register ring node on
its own clock holds the hash. The block is one flat level, `wolin_mxb`, on
ASAP7 at 1.2 GHz (SS corner), with 48 SRAM macros and twelve regional clock
gates.

![Placed layout](doc/layout.png)

Figures come from the records in [runs/](runs/runs.rst): r05 is the CI run of
commit c0b0a17 on a clean clone, r04 the depth script on 551c2d1, r01 the first
synthesis on 45eadd8.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, uniform random 64-byte reads | at least 2.4 reads per cycle | 2.611 (depth 2), 2.597 (9), 2.580 (14) | r05, r04 |
| Clock period at SS, placed | 833 ps; placed worst slack within 5% (-42 ps) | WNS -19.8 ps, TNS -0.20 ns, ideal clocks | r05 |
| Cells | about 85,000 | 149,968 at depth 2 (173,305 at depth 9) | r05, r01 |
| Channel queue depth | nearest 85,000 cells within 2 to 14 | 2 | r01 |
| Utilization | 56% | 54.8% | r05 |
| Outline | about 1.7:1, fixed at RTL freeze | 501.07 x 294.84 um core (1.70:1), not frozen | r05 |
| xbar_clk flops behind a regional gate | at least 85% | 95.2% | r05 |
| SLVT share of cells | at most 32% | 0.1% | r05 |
| Latency, port to channel | at most 9 cycles | 8 (`test=latency`) | r05 |
| Latency, channel to port once the tag is next | at most 8 cycles | 6 by the bench's count, 7 counted from the beat's own arrival | r05 |
| Scan chains | 16 xbar_clk chains and 1 ring_clk chain | 16 chains of 2,138 or 2,139 flops and 56 in the ring chain, shift simulation passes | r05 |
| Equivalence of the flow's last netlist | proved | EQUIVALENT (placed netlist, scan_en held at 0) | r05 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | r05 |
| Coverage | 90% of lines and branches | 100% and 100% | r05 |
| Insertion delay, skew | at most 380 ps and 60 ps | not measured, no clock tree yet | |
| Routing, DRC, IR drop, sign-off in both modes | no overflow, clean, at most 2%, SIGNOFF PASS | not run | |

## Status

The design is **not signed off**. No run of the whole `signoff` command has
been made; CI runs its function checks and its early checks on the placed
design, which give SIGNOFF PARTIAL, never PASS.

Closed: the specification and interface, the reference model, the whole RTL at
its planned size, the self-checking bench (eleven runs, 2.6 s together), its
mutant and coverage checks, the constraints of both modes, synthesis, floorplan,
scan swap and stitching, placement within 5% of the period, equivalence of the
placed netlist, and the project's checks of the floorplan, scan chains, gating,
Vt mix and four-state reset.

Open:
- The cell count is 1.76 times the specification's estimate of 85,000 at the
  smallest accepted depth (signoff/pending, key `cells`). The registers set the
  count, and nothing was cut to reach it. The locked limits state
  `cells = 170000`, which differs from the specification's 85,000. At this size
  the whole sign-off run may not fit the machine's memory.
- Clock trunk and tree, routing and GDS exist as draft stages (`make cts`,
  `make route`) outside CI. No run of them is recorded yet: in trial runs the
  tree's insertion missed the 380 ps limit and global routing left edges short
  of tracks on M4 at the centre columns, because placement pulls every region
  towards the centre. The sign-off run in both modes at both corners has not
  been made.
- The Murphi models (`make model`) pass under the current rules and fail, as
  expected, under the former write rule, pair enable and change rule; they
  are cut down to two ports, as doc/models.rst states.
- Three mutants survive. Two change no output that the interface defines; the
  third changes `port_rsp_data` only while `port_rsp_valid` is low, which the
  bench does not judge.
- The scan outputs are tied low and the scan inputs unread until the flow
  stitches the chains (signoff/pending, structure rows).
- The design is one level, so flat timing across a hierarchy does not apply.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's function checks (lock, design, bench, mutants), synthesis, floorplan, scan swap and placement, the early sign-off on the placed DEF, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the four-state runs |
| `make bench` | The bench's runs in Verilator, outside the sign-off command |
| `make depth` | The workload at channel queue depths 2, 9 and 14 |
| `make synth`, `make floorplan`, `make scan`, `make place` | Flow stages, each leaving a checkpoint under `build/` |
| `make picture` | The layout picture of the placed design |
| `make model` | The Murphi models (outside CI, needs the `rumur` package) |
| `make signoff` | The whole sign-off run |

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
