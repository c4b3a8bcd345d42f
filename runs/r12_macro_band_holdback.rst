r12: M6 held back over the macro band, banks parted, taps pulled in
=====================================================================

The flow of commit d82cf3a differs from r11's in four ways, each decided by
the trials below: placement and global routing hold back a fifth of the M6
tracks over the macro band (``MACRO_BAND_ADJUSTMENT``, flow/adjust.tcl); the
banks of each reorder column stand 0.24 um apart (``BANK_GAP``); the regional
gates and ungated taps stand in their strips, moved 0.7 of the way toward the
branch point (``CLOCK_TAPS = strip``, ``CLOCK_TAP_PULL``); and the ECO stage
runs two repair rounds on extracted wires (``ECO_ROUNDS = 2``). The
synthesis netlist is r11's (RTL and synthesis unchanged). Every stage from
the floorplan on ran at 8 threads. The continuous integration command, run
on a clean clone of commit ee146dd (this flow and the pending list's layout
and clock rows) with an empty HOME, repeated every figure below and passed
(exit 0 in 1,839 s, beside the whole sign-off run of r11's layout): its
equivalence check found the final netlist EQUIVALENT to the RTL with
``scan_en`` held at 0, the four-state runs passed, and the early sign-off on
the placed DEF passed placement, sdc, constrained and exceptions. The sign-off command has not run on this
layout: its whole run of this session was r11's (see that record).

Trials
------

The trials ran at 4 threads (the clock tree trials at 2) from r11's
databases, with the settings on the make command line and the scripts of the
commits above. Slack is at SS in mode func.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Decision
   * - Diagnosis (r11)
     - M6 wires of r11's final DEF counted across vertical lines over the
       columns of ports 3 and 4 (x = 230 and 285 um), in 10 um rows
     - over the column of port 4, 131 to 143 of 156 tracks per row used from
       y = 60 to 200 um, and 6 to 81 above y = 220 um; the router's
       violations lie where the usage is highest. The global router, offered
       all of M6, reported no edge short there
     - hold back part of M6 over the macro band
   * - e1
     - 0.2 of M6 held back over the macro band in global routing only, from
       r11's clock tree database
     - global routing left 441 edges over the capacity that it was given,
       none short of the layer's tracks; the stage then stopped on a missing
       report folder, before its repairs
     - not routed further; e2 takes the hold-back into placement too
   * - e2
     - 0.2 held back in placement and global routing, from r11's scan
       database
     - after the tree WNS -85.7 ps, but insertion 590.7 ps at SS (estimated),
       since the taps at their sinks' medians moved outward; global routes
       WNS -87.6 ps and TNS -58.9 ns after repair (r11: -419.8 ps and
       -106.4 ns), 71 edges over the capacity given; the detailed router
       left 24 violations (r11: 2,355), all M4 spacing at the uppermost pins
       of the lower banks, against the bank above; 0 wiring faults; extracted
       setup -64.2 ps (TNS -26.9 ns), 263 to 265 failing endpoints in each of
       the output queues of ports 2 and 5, hold +11.6 ps at SS and -12.0 ps
       at FF
     - taken
   * - e3
     - as e2 with 0.3 held back
     - 410 edges over the capacity given after repair; 26 router violations;
       extracted setup -80.0 ps (TNS -0.97 ns), hold -12.8 ps at FF
     - 0.2 kept: more edges over the capacity, and the total slack differs
       mostly by the clock tree's spread at the output queues
   * - e4
     - e2's routes with two ECO repair rounds on extracted wires
     - setup -64.0 to -24.3 ps, TNS -25.6 to -3.5 ns, hold -12.7 to +8.1 ps;
       no new router violation (24)
     - taken (``ECO_ROUNDS = 2``)
   * - c1
     - r11's placement, the tree from the branch point built with a longest
       step of 200 um between its buffers
     - insertion 536.7 ps at SS, as r11's
     - dropped
   * - c2
     - e2's placement, taps in the strips (``CLOCK_TAPS = strip``)
     - insertion 535.0 ps at SS (e2: 590.7 ps), skew 27.0 ps; after repair
       WNS -44.5 ps
     - taken
   * - c3, c4, c07, c09
     - as c2, taps moved 0.3, 0.5, 0.7 and 0.9 of the way toward the branch
       point
     - insertion 508.7, 473.3, 450.5 and 462.3 ps at SS; skew 35.1, 40.5,
       34.4 and 38.4 ps; after repair WNS -45.0, -42.7, -38.2 and -34.9 ps
     - 0.7 taken
   * - Port paths (r11)
     - r11's final database timed at SS from ``port_rsp_ready``
     - at port 1 the ready runs through three hold buffers (112 ps) on its
       trunk before it fans out to the queue's enables, and the queue's
       registers are clocked 50 ps before the reference register that the
       port budgets use; -62.4 ps at a data register of port 1
     - recorded; r12 leaves 3 such endpoints, worst -2.1 ps

The per-layer congestion that the global router reported for e2 and e3
after repair put M6 at 44% of its capacity over the die and the other
layers at 22 to 35%.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Floorplan, scan, placement (ideal clocks)
     - 74 s
     - WNS -27.4 ps, TNS -73.0 ps, hold +20.7 ps; 81,519 um2 with macros,
       55%
   * - Clock tree (estimated wires)
     - 54 s
     - WNS -80.1 ps, TNS -4.6 ns after repair, hold +3.7 ps; insertion 471.3
       ps at SS and 339.2 ps at FF (estimated); 83,187 um2
   * - Global routing
     - in the route stage
     - 611 edges over the capacity given before repair, WNS -217.5 ps, TNS
       -71.0 ns, hold -19.9 ps. Round 1: 261 edges, WNS -121.5 ps; round 2:
       154 edges, -66.0 ps; round 3: 80 edges, -42.3 ps, TNS -1.16 ns, hold
       +20.0 ps. None short of the layers' own tracks, by the router's own
       summary
   * - Detailed routing
     - 498 s of the 648 s route stage
     - 48,211 violations after the first pass, 51 after the sixth, none
       after the seventh; no antenna violation
   * - ECO (two repair rounds on extracted wires)
     - 58 s
     - setup -23.2 to -21.4 ps, TNS -461.5 to -42.2 ps, hold +13.3 to
       +20.0 ps (both corners); no router violation
   * - Final (fill, wiring check, extraction, GDS)
     - 17 s and the corner reports
     - 0 wiring faults; 85,360 um2, 58%

The picture in the README is this layout, drawn by ``make picture``.

Routing at the centre
---------------------

Wires across the centre cut (x = 252.7 um) from the global routes, with
r10's in brackets: macro band M2 52 of 5,331 (85), M4 435 of 3,998 (739), M6
939 of 2,998, 31% (1,119, 37%); middle band M2 320 of 1,141 (347), M4 408 of
856 (410), M6 384 of 642 (384); south band M2 798 of 1,215 (980), M4 747 of
911, 82% (811, 88%), M6 453 of 683 (464). The plan's demand is 2,130
response wires on M6 in the macro band (71%).

M6 tracks used per 10 um row in the final wiring, from the final DEF:

.. list-table::
   :header-rows: 1

   * - Line
     - r11
     - r12
   * - x = 285 um (column of port 4), y = 60 to 200 um
     - 131 to 143 of 156
     - 97 to 133 of 156
   * - x = 285 um, y = 200 to 250 um
     - 63 to 122
     - 103 to 116
   * - x = 230 um (column of port 3), y = 150 to 200 um
     - 107 to 133
     - 50 to 84

Timing on extracted wires
-------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - -20.6 ps
     - -34.6 ps
     - +44.5 ps
   * - FF
     - +138.6 ps
     - 0
     - +20.1 ps

Eight endpoints fail at SS, all on input port paths: ``port_req_valid[5]``
(-20.6 ps) and ``port_req_valid[4]`` (-8.0 ps) into the port ingress
registers, ``port_rsp_ready[6]`` and ``port_rsp_ready[7]`` into the output
queues (-2.1 to -0.3 ps), and two ``port_req_data`` bits (-0.7 and -0.1 ps).
No register-to-register path fails.

Clock tree
----------

From the project's clock report on the final database, with derates for the
latest arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, latest with derates
     - Skew with derates
     - Skew without derates
   * - SS
     - 456.9 ps (limit 380; r11 526.3)
     - 98.6 ps (limit 60; r11 101.0)
     - 58.5 ps (target 30; r11 59.7)
   * - FF
     - 311.1 ps (r11 366.1)
     - 71.6 ps (r11 79.3)
     - 45.1 ps (r11 50.7)

Regional gate enable slack at SS: setup 22.2 to 83.4 ps, hold 245.1 to
464.7 ps; at FF setup 221.5 to 387.4 ps, hold 140.7 to 271.2 ps. The
latest register at SS is a lane register of port 6, the earliest a request
queue register of channel pair 3. The project's other checks on this
layout pass: floorplan, scan (17 chains over 29,946 shift cycles), gated
share 95.2%, SLVT 0.1% of cells, utilization 55.2% placed, bump array.

Sign-off of slack, electrical and parasitics
--------------------------------------------

``signoff run --only slack,electrical,parasitics -j 2`` on this layout, with
its own output folder, beside the whole run of r11's layout (16:26 to 17:06
UTC, 2,401 s). It read the pending list of commit e0ef61f.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - OPEN, 35 of 36 items: setup -34.5 ps at SS in mode func, 93 of 78,254
       endpoints, 0.43 ns in all. Every failing endpoint is on an input port
       path: ``port_req_valid`` and ``port_req_data`` into the port ingress
       registers (41, worst -34.5 ps at port 5), ``port_rsp_ready`` into the
       output queues of ports 1, 2, 6 and 7 (44, worst -11.9 ps) and into
       the ingress of port 7 (8). TT, FF and mode shift meet setup; hold is
       met, +14.2 ps at worst
   * - electrical
     - OPEN, 11 of 13 items: 25 pins over the 320 ps slew limit at SS in
       both modes, worst 395 ps; 16 scan enable pins of registers in ports
       5, 6 and 7 and two repeaters on one net of the scan enable's tree
       (net1111), and 7 scan enable pins in channel pairs 1 to 3 and the
       allocator. TT and FF pass. The flow's own extraction found no pin over
       the limit: on its wires net1111, a BUFx2 with 18 loads and 36 to
       41 fF, gives 205.6 ps at the worst pin, where the sign-off reads
       395 ps
   * - parasitics
     - every loaded net has full parasitics at every corner; the check
       failed only on the pending list's parasitics row, which matched
       nothing and is removed

A run of drc and lvs alone on this layout (``--only drc,lvs -j 2``, started
16:27) was ended by the kernel's out-of-memory killer at 16:35, when its
sign-off process held 14 GB beside the whole run; it gave no result, and
drc, lvs, routing and ir have not judged this layout.

Sign-off of routing, lvs and drc
--------------------------------

Once the whole run of r11's layout had been stopped, ``signoff run --only
routing,lvs,drc -j 5`` ran on this layout with the machine to itself, from
18:58 UTC, with the pending list of commit 8f8d85c (its lvs, routing,
clocks and ir rows were edited once those checks had reported, while drc
still ran; the drc row was not):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lvs
     - no short and no open: the GDS's metal and vias connect the netlist's
       pins (518 s); the check failed only on the pending list's lvs row,
       which matched nothing and is removed
   * - routing
     - the router's rule checker and trace find nothing (2,324 s); the check
       failed only on the pending list's routing row, which is removed
   * - drc
     - no rule broken in the 306 of 1,530 windows that the deck ran on
       (3,508 s); 156,230 markers of 16 rules that stock blocks break too are
       not judged. The check failed only on the pending list's drc row,
       which is removed

Grid trials
-----------

Two trials of a denser supply grid, on this flow from the floorplan at 4
threads, to see what the static drop's remedies cost the routing (the drop
itself not measured):

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - Global routing after repair
   * - g2
     - M5 straps every 5.4 um and M6 every 10.8 um for each rail, M8 and M9
       2.0 um wide every 5.4 um
     - 347 edges over the capacity given, WNS -100.0 ps (round 3 taken
       back); detailed routing not started (limit 100)
   * - g4
     - as g2 with M6 at r12's 21.6 um
     - 174 edges over the capacity given, WNS -67.2 ps (round 3 taken
       back); detailed routing not started

Either costs the routing that r12 closed, so the grid stays r12's until the
drop has a remedy that leaves M5 and M6 their tracks.
