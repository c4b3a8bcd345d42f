r11: decoupling fill, and the sign-off's time on this layout
=============================================================

The flow of commit 6f41219 is r10's with one change: the final stage fills
the gaps with decoupling cells first (DECAPx10 down to DECAPx1) and only then
with the two-site and one-site fillers. The stages up to the ECO stage are
r10's, so the final stage was run again from r10's ECO database at 8 threads.
The continuous integration command, run on a clean clone of commit 6f41219
with an empty HOME, built the same layout from scratch and passed (exit 0 in
3,069 s, beside the first sign-off run below).

Fill and database
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (fillers alone)
     - r11 (decoupling cells first)
   * - Fill instances
     - about 1.85 million
     - 348,015
   * - Flow's final database
     - 958 MB
     - 607 MB
   * - Database that the sign-off reads from the DEF
     - 717 MB (r09, the same fill)
     - 384 MB
   * - Final DEF
     - 510 MB
     - 382 MB

The sign-off sizes its tool runs on the layout from that database. With
r09's database it ran them one at a time; with r11's it ran two side by side
(the drop analysis beside the port audit, for example). Nothing else in the
layout changed. On extracted wires the flow reads setup -186.0 ps at SS
(-185.7 ps in r10) and +121.2 ps at FF, hold +32.6 and +10.8 ps; the clock
report is r10's to the tenth of a picosecond at SS (insertion 526.3 ps, skew
59.7 ps without derates) and 366.2 ps at FF.

The regional gates' enable slack on this database, from the clock report:
at SS setup 69.9 to 137.8 ps and hold 220.8 to 526.3 ps, at FF setup 270.6
to 420.4 ps and hold 123.8 to 299.3 ps. The clock report of commit fa5d012,
run again on this database, gives the same; r10's record gives 24.8 to
96.7 ps for setup at SS, which these routes do not reproduce.

Sign-off, first run
-------------------

``make signoff`` (``-j 3``, patience 3) started at 04:09 UTC with the
pending list of commit b01df28 and was stopped at 05:52, after 1 h 43 min,
because it could not end within the session. Its port audit of mode func at
SS had searched 1,899 of the 6,433 port bits in 26 minutes of its first pass
(73 a minute). Two passes of all bits take about 3 h on top of the 15
minutes that the audit spends reading the layout and constraints, which is
over the 3 h time-out that patience 3 gives a tool. The audit of mode shift
had not started: the three timing sessions of mode func held the three
workers while they waited for their audit. Commit 60c9d60 therefore gives
the sign-off patience 6 and five cores.

What the run had printed when it was stopped:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, design, structure, placement, equiv, bench, rtl,
       coverage, crossings, grid, gatesim, power, corners, macros
     - PASS (antenna, rebuilt and frozen N/A)
   * - slack
     - setup -173.4 ps at SS in mode func, 1,414 of 78,254 endpoints, 44.4
       ns in all; TT +47.4 ps, FF +109.5 ps, mode shift met. Hold met in
       both modes at every corner (+35.9 ps at SS, +22.6 ps at TT, +4.8 ps
       at FF). The check failed only on that and on the pending list's hold
       row, under which nothing failed any more
   * - electrical
     - 221 pins over the slew limit at SS, 153 at TT, 134 at FF, in both
       modes, worst 692 ps
   * - parasitics
     - 6 of 238,582 loaded nets without full parasitics at every corner
   * - ir
     - static drop 22.4% on VDD and 32.4% on VSS, as r09's (same grid)
   * - routing, lvs, drc, mutants, clocks, sdc, constrained, exceptions,
       levels, goals, faults
     - not reported before the stop

The failing setup endpoints at SS, from the sign-off's own timing facts:

.. list-table::
   :header-rows: 1

   * - Start
     - Endpoints
     - Worst slack
   * - ``port_rsp_ready``, into the output queues of ports 1, 3, 5, 6 and 7
     - 1,256
     - -79.8 ps
   * - ``port_req_data``, into the ingress registers
     - 64
     - -55.9 ps
   * - registers, mostly response ingress to lane registers across the centre
     - 78
     - -173.4 ps
   * - ``chan_rsp_*``, ``chan_req_credit``, ``port_req_valid``
     - 16
     - -13.2 ps

Clock path at SS
----------------

A path report with the clock expanded (``report_checks -format
full_clock_expanded``) on r11's final database with its SPEF, to a lane
register of port 5, splits the capturing clock's 455 ps as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Delay
   * - pin and trunk buffer
     - 37 ps
   * - trunk wire and branch buffer
     - 63 ps
   * - tree from the branch point to the gate, four buffers
     - 160 ps
   * - regional gate (ICGx4)
     - 55 ps
   * - leaf tree, four buffers
     - 140 ps

The tree from the branch point and the leaf trees take two thirds of the
insertion delay. Both need fewer, larger stages on wide wires, with the
branch tree's wires judged on extracted parasitics, since the placement
estimate does not see their width.

Static drop
-----------

From the sign-off's power and drop reports (r09's, whose grid and fill give
the same drop as r11's): the 48 memories take 202.3 mW of the 434 mW, from
the internal power of their Liberty views (6.2 mW for each 64x64 register
file, whose two clock pins take 1.345 pJ on each edge, and 3.2 mW for each
64x256 memory). The sign-off adds the specification's 0.9 and 1.6 mW to
that, so the memories count twice. The drop is worst at the request buffer
memories (y 71.5 um) and in the 16.5 um channels between them, where the
core grid's M5 straps, 10.8 um apart for each net, leave one strap of each
rail for the channel's cells. Away from the memories the drop is still 4 to
10%, so the straps from M5 to M9 are too narrow and too far apart for the
block's power as well.

Sign-off, second run
--------------------

``make signoff`` (``-j 5``, patience 6) started at 06:03 UTC with the
pending list of commit f5ec9ad. Its six timing sessions had ended by 07:10,
and the port audits of both modes then started side by side, as intended.
It was stopped at 07:19, because the audits (about 3.2 h), the router's rule
checker after them and the checks that wait for both could not end before
the session had to land. From these times (1 h 7 min to the audits, 3.2 h
for them, 38 minutes for the router's checker, below) the whole run takes
about five and a half hours on this machine, and must start at the
beginning of a session. What it had
printed by then:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, design, coverage, structure, bench, equiv, grid, rtl,
       crossings, placement, gatesim, power, mutants, macros, corners
     - PASS; mutants 29 of 30 caught and 18 of 20 in control logic
   * - slack, electrical, parasitics, ir
     - as the first run: every miss on the pending list
   * - lvs
     - 382 shorts and 6 opens traced in the GDS (431 and 1 in r09); the
       opens are the nets without full parasitics
   * - drc
     - 8 rules in the 306 of 1,530 windows that the deck ran on: spacing of
       M4 (50 markers), M5 (48), M6 (43), V4 (6), V5 (24) and V6 (6), corner
       spacing of M2 (1) and M3 (5); 144 of the 183 markers lie at x 200 to
       350 um and y 140 to 200 um, where the router left its violations.
       193,287 markers of 16 rules that stock blocks break too are not
       judged; the sixteenth, against r09's fifteen, is GATE.S.1 (22 markers
       of poly spacing in two spots, near (125, 55) and (215, 55) um, below
       the request buffers), which came with the decoupling cells
   * - routing, clocks, sdc, constrained, exceptions, levels, goals, faults
     - not reported before the stop

No check failed outside the pending list before the stop.

Routing check alone
-------------------

``signoff run --only routing -j 6`` then ran on the same layout from 07:19
to 07:57 UTC: its rule checker ran in 7 strips at each of three tile sizes,
each strip with the machine's memory to itself, about 1.5 minutes a strip.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - rules
     - 2,530 markers in 36 rule and layer pairs; the largest are shorts on
       M6 (726), end-of-line keep-out on M6 (446), M5 (243) and M4 (177),
       cut spacing on V5 (92) and end-of-line spacing on M6 (93). 2,493 lie
       at x 150 to 350 um and y 100 to 200 um
   * - shorts
     - 832 traced, the first on M2 beside port 3's output queue
   * - opens
     - 6 of 238,662 signal nets, the nets without full parasitics
   * - inside
     - pass

Wire length is 4.12 m in all, 0.78 m of it on M6, with 3.23 million vias.
The flow's own counts for the same routes are 2,287 router violations and 61
opens and dead ends.

Memory power counted once
-------------------------

Commit e8cf494 gives the sign-off copies of the memories' Liberty views
without their power groups (``make views``), so that each memory counts with
the specification's power alone. ``signoff run --only power,ir -j 6`` on the
same layout then gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Views with power groups
     - Views without
   * - Power at TT
     - 434 mW
     - 235.9 mW
   * - Static drop, VDD
     - 22.4%, worst at a request buffer memory
     - 9.3%, worst at (215.2, 119.1) um
   * - Static drop, VSS
     - 32.4%, worst at a request buffer memory
     - 16.8%, worst at (239.8, 87.5) um, in a channel between request
       buffers

The grid is still the limit (2%): see the static drop above for its cause.
The continuous integration command on a clean clone of commit e8cf494,
whose function and early sign-off runs read the new views, passed (exit 0 in
2,972 s) and repeated r11's flow figures.


Sign-off, third run
-------------------

``make signoff`` (``-j 5``, patience 6, the memories' views without power
groups) started at 14:21 UTC with the pending list of commit b44dd84, at the
beginning of a session, and was stopped at 18:57 after 4 h 36 min, since it
could not end before the session had to land. Its port audits of both modes
had started side by side at about 15:12. The first pass over all 6,433 port
bits had ended in both; the second pass had covered 3,452 bits in mode func
and 3,896 in mode shift, at 25 and 33 bits a minute over its last 45
minutes, alone on the machine. At that rate the audit of mode func needed
about two hours more, and the router's rule checker (38 minutes alone in
the routing run above) and the checks that wait for both come after it: the
whole run takes about seven and a half hours on this layout, longer than a
session leaves before it must land. The requirements put the command's
reach on this machine at about 110,000 synthesised cells in one level on
ASAP7; the depth-2 netlist has 149,968.

What it had printed when it was stopped:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, design, coverage, structure, bench, placement, equiv,
       grid, crossings, rtl, gatesim, macros, power, mutants, corners
     - PASS (frozen, rebuilt and antenna N/A); mutants 29 of 30 and 18 of
       20 caught, as before
   * - electrical, parasitics, slack, drc
     - OPEN, with the second run's figures: every miss on the pending list
   * - routing, lvs, ir, clocks, sdc, constrained, exceptions, levels,
       goals, faults, record
     - not reported before the stop

No check failed outside the pending list before the stop.
