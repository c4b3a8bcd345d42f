r14: a wider upper supply mesh and SLVT regional gates
======================================================

The flow of commit bc5cfd9 differs from r13's in three ways. The supply
grid's M7 straps stand every 10.8 um for each rail (21.6 um in r13), and M8
and M9 are 2.0 um wide every 6.48 um (1.6 um every 21.6 um), which is the
deck's largest width for both layers. The regional gates and the trunk's
buffers are SLVT (ICGx4 and BUFx24; RVT and LVT in r13). Detailed routing
starts from up to 150 gcell edges over the capacity given (100 in r13). The
synthesis netlist is r13's (RTL and synthesis unchanged), so the run started
from the floorplan. Floorplan to clock tree ran at 4 threads as trial b, whose
route stage stopped at the old limit (131 edges), and the route, ECO and
final stages then ran again at 4 threads with the limit at 150 on the make
command line.

Diagnosis (r13)
---------------

The sign-off's current file (ir/NET.current.csv) gives the current in every
segment of the grid. scripts/drop_by_layer.py sums current squared times
resistance over each layer, with the sheet resistances that the sign-off's
drop analysis applies and the straps' widths from the final DEF, which gives
that layer's share of the grid's loss and so of the current-weighted mean
drop. On r13's layout the sum was 26.7 mV on VDD, against the sign-off's mean
drop of 26.6 mV, and M9, M8 and M7 took 16.6 mV of it (19.3 of VSS's
28.9 mV). The drop barely grew with the distance to the nearest bump (25 mV
within 5 um of a VDD bump, 33 mV at 30 to 35 um), so the bumps' spreading was
not the whole of it: every strap level above M5 was too narrow or too sparse.
M8 and M9 carry no signals and can be widened freely. M7 is at the widest
width of its table, so only its pitch can shrink, at about 6% of its tracks.

.. list-table:: Share of the mean drop by layer (mV), from scripts/drop_by_layer.py
   :header-rows: 1

   * - Layer
     - VDD r13
     - VDD r14
     - VSS r13
     - VSS r14
   * - M1 and M2 rails
     - 1.0
     - 0.7
     - 0.8
     - 0.7
   * - M5
     - 6.2
     - 6.0
     - 4.4
     - 4.2
   * - M6
     - 2.8
     - 2.2
     - 4.5
     - 2.1
   * - M7
     - 4.5
     - 0.5
     - 4.8
     - 0.5
   * - M8
     - 4.2
     - 1.3
     - 4.8
     - 1.9
   * - M9
     - 7.9
     - 2.1
     - 9.7
     - 2.5
   * - all straps and rails
     - 26.7
     - 12.8
     - 28.9
     - 11.8

M4 holds only the macros' supply pins, whose widths the DEF does not give, and is not
counted.

The latest clock arrivals in r13 were 447.9 ps at SS with derates, of which
the path to the latest register spent 37 ps in the LVT trunk buffer, 49 ps
in the LVT branch buffer and 29 ps in the RVT regional gate.

Trials
------

From the floorplan with r13's netlist, at 8 threads (a) or 4 (the others).
Slack is at SS in mode func on the flow's reading unless marked.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Decision
   * - a
     - M8 and M9 2.0 um wide every 6.48 um; SLVT regional gates and trunk
       buffers
     - placed -133.1 ps: the placer's first routing estimate read 2.031 of
       its target against r13's 2.048, and the placement took another
       course; global routing 482 edges before repair, 112 after, WNS
       -30.1 ps; detailed routing, started again with the limit at 150, left
       no violation; extracted +0.5 ps, hold +53.6 ps
       (SS) and +20.1 ps (FF); latest arrival 445.6 ps at SS with derates,
       skew 66.9 ps without. Sign-off of slack alone: -8.3 ps at SS, 22
       endpoints (the pending list's r13 row); of power and ir alone:
       243.7 mW, drop 7.39% (VDD) and 11.70% (VSS)
     - not taken: b's grid drops less
   * - b
     - as a, with M7 straps every 10.8 um
     - see below
     - taken (r14)
   * - c
     - as b, with one more VDD strap on M6 near each core edge and a
       clock slew aim of 80 ps in place of 55
     - placed -19.7 ps; global routing 511 edges before repair and 283
       after three rounds, WNS -69.7 ps; stopped before detailed routing
     - not taken: the edge straps moved the placement, and its routes
       crowded at the macro band's lower edge (217.7, 66.1 um)
   * - n
     - r13's flow and placement; every clock net above the leaves on a rule five
       times the minimum width (0.12 um on M4 and M5, 0.16 um on M6 and M7),
       263 nets
     - global routing 477 edges before repair, WNS -343.4 ps and hold
       -91.0 ps on the global routes (r13: -247.0 and -23.5 ps), 282 edges
       after round 1, round 2 taken back; the routes' estimate gave the wide
       nets more capacitance and no less resistance (65 ps of wire and a
       197 ps slew on one net); stopped before detailed routing
     - not taken: the estimate misleads the repairs, and the extracted
       effect was not measured
   * - s80, s110
     - a's placement; clock slew aims of 80 and 110 ps
     - latest arrival after the tree 459.3 and 457.7 ps at SS with derates
       (estimated), against a's 467.9 ps; WNS -74.8 and -121.3 ps against
       -82.7 ps
     - not taken alone; c carried 80 ps

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement (ideal clocks)
     - 99 s
     - WNS -27.4 ps, TNS -1.00 ns, hold +20.9 ps; 81,446 um2 with macros,
       55%
   * - Clock tree (estimated wires)
     - 90 s
     - WNS -58.6 ps, TNS -3.16 ns after repair, hold +30.5 ps at SS and
       +6.2 ps at FF; latest arrival 446.1 ps at SS and 332.0 ps at FF with
       derates (estimated); 83,202 um2
   * - Global routing
     - in the route stage
     - 427 edges over the capacity given before repair; round 1: 247 edges,
       WNS -127.7 ps; round 2: 215 edges, -73.3 ps; round 3: 131 edges,
       -58.2 ps, TNS -1.48 ns, hold +10.3 ps
   * - Detailed routing
     - 921 s of the 1,060 s route stage
     - 46,413 violations after the first pass, 294 after the sixth, none
       after the fifteenth; no antenna violation
   * - ECO (two repair rounds on extracted wires)
     - 146 s
     - setup -26.4 to -4.7 ps, TNS -268.6 to -4.7 ps, hold +10.4 to
       +19.8 ps; no router violation
   * - Final (fill, wiring check, extraction, GDS)
     - 29 s and the corner reports
     - 0 wiring faults; 85,066 um2, 58%

Wires across the centre cut (x = 252.7 um) from the global routes, r13's in
brackets: south band M2 903 of 1,215 (820), M4 751 of 911, 82% (743), M6 454
of 683 (450); middle band M2 327 of 1,141 (281), M4 415 of 856 (389), M6 347
of 642 (368); macro band M2 51 of 5,331 (46), M4 421 of 3,998 (429), M6 890
of 2,998, 30% (926); north band 1, 6 and 1 wires.

Timing on extracted wires
-------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - -6.5 ps (r13 -7.9)
     - -10.0 ps (r13 -147.4)
     - +44.0 ps
   * - FF
     - +116.8 ps
     - 0
     - +18.6 ps

Clock tree
----------

From the project's clock report on the final database (``make
clock-report``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, latest with derates
     - Skew with derates
     - Skew without derates
   * - SS
     - 433.3 ps (limit 380; r13 447.9)
     - 93.9 ps (limit 60; r13 75.7)
     - 56.4 ps (target 30; r13 46.8)
   * - FF
     - 312.3 ps (r13 318.1)
     - 76.5 ps (r13 75.6)
     - 49.4 ps (r13 49.0)

The latest register is in port 1's request buffer and the earliest in port
6's reorder buffer. Every region's latest arrival fell, by 4 to 34 ps, with
the SLVT gate and trunk buffers, but the earliest fell further (356.3 ps
against 379.8 ps), and the leaf trees of ports 1, 2 and 6 end 10 to 30 ps
after the rest, so the skew grew. Regional gate enable slack at SS:
setup 11.7 to 110.1 ps, hold 248.0 to 487.4 ps; at FF setup 205.8 to
385.5 ps, hold 148.5 to 273.5 ps.

Sign-off of power and ir
------------------------

``signoff run --only power,ir -j 2`` on this layout, with its own output
folder (02:47 to 03:20 UTC, 1,963 s), with the pending list of commit
dc2d3dc, whose ir row gave r13's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power
     - 238.58 mW on the bench's workload, the memories at the
       specification's power
   * - ir
     - OPEN: static drop 7.178% on VDD (50.2 mV at a leaf buffer of port
       1's tree, at 228.4, 72.6 um) and 9.704% on VSS (67.9 mV at the
       regional gate of port 3, at 239.0, 86.9 um), against 2%; mean drop
       12.8 mV (VDD) and 11.8 mV (VSS)

The remaining drop has two sources. VDD's outermost M6 straps stand 16.2 um
and 19.0 um inside the core's lower and upper edges, so the M5 straps there
are fed from one end: VDD drops 31 mV on average in the lowest 10 um of the
die and 29 mV in the highest, against 9 to 20 mV in between (trial c's edge
straps did not route). And the worst points lie at the macro band's lower
edge near the centre, among the regional gates and clock buffers that stand
in the rows between the request buffer memories (up to y = 84.7 um) and the
reorder memories (from y = 89.0 um). The core grid's M5 straps stop at the
memories and the memories' own M5 straps cover only the memories, so those
rows hold few M5 straps: the regional gate of port 3 (x = 239.0 um) draws
VSS along its rail to the nearest VSS M5 strap 6.3 um west, which ends at
y = 87.0 um and reaches M6 only 14.5 um lower, and the next one stands
15.4 um east. M5 now takes the largest share of the mean drop (6.0 mV on
VDD).

Sign-off of slack, electrical and parasitics
--------------------------------------------

``signoff run --only slack,electrical,parasitics -j 2`` on this layout, with
its own output folder (03:33 to 04:12 UTC, 2,308 s), with the pending list of
commit dc2d3dc, whose slack row gave r13's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - no pin over the slew or capacitance limits in any mode at any corner
   * - slack
     - OPEN, 35 of 36 items: setup -16.9 ps at SS in mode func (r13
       -16.0 ps), 34 of 78,254 endpoints, 0.14 ns in all (r13 0.47 ns).
       Every failing endpoint is on an input port path: ``port_req_valid``
       and ``port_req_data`` into the ingress registers of ports 0, 1, 2, 3
       and 5 (25, worst -16.9 ps at port 5's ``port_req_ready`` register),
       ``port_rsp_ready[2]`` into port 2's freed-tag registers (8, worst
       -8.4 ps) and ``port_rsp_ready[6]`` into port 6's output queue (1,
       -0.3 ps). Setup at TT +78.8 ps, at FF +126.8 ps, mode shift
       +483.1 ps at SS; hold +42.7 ps (SS), +27.9 ps (TT), +11.2 ps (FF)
   * - parasitics
     - every loaded net has full parasitics at every corner

On the flow's extracted reading the path from ``port_req_valid[5]`` takes
275 ps from the pin to its register, whose clock arrives at 343.1 ps (early)
against the reference register's 398.0 ps (late). The ingress registers'
own paths, mostly to ``port_req_ready`` and its register, have 0.6 to 58.7 ps
to spare on that reading, so a later clock at the ingress registers would
move the miss onto them; it was not tried. Trial a's layout read -8.3 ps at
22 endpoints in the same check, so the spread between layouts of one flow is
as large as the change that r14 made.

Sign-off of routing, lvs and drc
--------------------------------

``signoff run --only routing,lvs,drc -j 3`` on this layout, with its own
output folder, from 03:25 UTC (5,876 s):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - the router's rule checker and trace find nothing (3,246 s)
   * - lvs
     - no short and no open: the GDS's metal and vias connect the netlist's
       pins (653 s)
   * - drc
     - no rule broken in the 306 of 1,530 windows that the deck ran on
       (5,876 s); 299,217 markers of 15 rules that stock blocks break too
       are not judged (r13: 157,930 of 16). Most of the growth is in
       V7.M8.AUX.2, a V7 cut narrower than the M8 wire across it, at every
       crossing of an M7 strap with the wider and denser M8 straps (about
       190,000 markers, against 24,000 in r13's windows)

``signoff run --only grid,antenna,macros,placement,corners -j 3`` on this
layout, from 04:45 UTC (2,428 s): grid (7 of 7 items), placement (4 of 4),
macros (11 of 11) and corners (11 of 11) passed, and antenna is N/A, since
the kit has no antenna rules.

The continuous integration command on a clean clone of commit bc5cfd9, with
an empty HOME, repeated every figure of this record that it reports (03:35 to
04:12 UTC, 2,228 s, beside this record's sign-off runs): the flow's stages,
the clock report, the layout check, the equivalence check (EQUIVALENT, with
``scan_en`` held at 0), the scan shift (17 chains), the four-state runs (PASS)
and the early sign-off on the placed DEF. The picture in the README is this
layout.
