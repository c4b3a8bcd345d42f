r10: port budgets on wires, guarded repair rounds, mended routes
=================================================================

The flow of commit fa5d012 differs from r09's in three ways. The clock tree
and route stages estimate the wires before they read the constraints, which
choose the port budgets' reference register by its clock arrival; a repair
round on the global routes after the first is a trial, taken back with its
wiring when it leaves setup worse or more edges short; and the ECO stage
mends the markers that the detailed router left. The placement is r09's
(the place stage did not change). Every stage ran at 8 threads, in a build
folder of its own; the final and ECO stages were then run again from the
same routed database with the procedures of tools/pnr.tcl and gave the same
final DEF. The continuous integration command, run on a clean clone of
commit fa5d012 with an empty HOME, repeated every figure below and passed
(exit 0 in 3,336 s, beside the whole sign-off of r09); that of commit
dac109e, which changed only documents, the pending list's sign-off rows and
the sign-off target's core count, passed too (exit 0 in 2,352 s).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement (ideal clocks)
     - r09's
     - WNS -0.7 ps, hold +21.0 ps; 81,170 um2 with macros
   * - Clock tree (estimated wires)
     - 108 s
     - WNS -8.2 ps after repair, hold +33.2 ps at SS, +13.3 ps at FF;
       82,574 um2
   * - Global routing
     - in the route stage
     - no edge short before repair, WNS -457.6 ps and hold -32.7 ps on the
       global routes. Round 1: 1 edge short, WNS -500.4 ps; round 2: 1 edge,
       -419.8 ps, hold +9.3 ps; round 3: -812.0 ps, taken back. 1 edge short
       when detailed routing starts
   * - Detailed routing
     - 1,722 s for the route stage
     - 2,355 violations left when the router stopped gaining (852 shorts,
       730 end of line keep-out, 283 end of line spacing, 181 cut spacing,
       164 metal spacing, 112 dead ends); no antenna violation
   * - ECO (markers mended, no repair round)
     - 28 s
     - 2,287 violations left
   * - Final (fill, wiring check, extraction)
     - 20 s and the corner reports
     - 61 wiring faults; 84,837 um2, 57%

The router's violations stand where r09's did, at x 150 to 350 um and y 100
to 200 um (counts in 50 um squares):

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 150
     - x 200
     - x 250
     - x 300
   * - 150 to 200
     - 254
     - 716
     - 446
     - 234
   * - 100 to 150
     - 55
     - 212
     - 302
     - 16

Wires across the centre cut (x = 252.7 um) from the global routes: macro
band M6 1,119 of 2,987 (37%), M4 739 of 3,983; middle band M4 410 of 861, M6
384 of 646; south band M2 980 of 1,223, M4 811 of 917 (88%), M6 464 of 688.

Timing on extracted wires
-------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - -185.7 ps
     - -37.8 ns
     - +32.6 ps
   * - FF
     - +121.0 ps
     - 0
     - +10.5 ps

The worst path at SS runs from a response ingress register
(``u_chpair2.gen_channel[0].u_response.head_tag[6]``) to a lane register of
port 2, with 395 ps on one wire behind an INVx1 repeater. By register, most
failing endpoints are the output data registers of ports 1, 3, 5 and 6
(about 220 to 256 each), on paths from ``port_rsp_ready`` (worst -62.3 ps at
port 1), where the capturing register's clock arrives about 50 ps before
the port budgets' reference; then 8 to 15 lane registers in each port. 200
pins are over the slew limit at SS.

Clock tree
----------

From the project's clock report on the final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, latest with derates
     - Skew with derates
     - Skew without derates
   * - SS
     - 526.3 ps (limit 380)
     - 101.0 ps (limit 60)
     - 59.7 ps (target 30)
   * - FF
     - 366.1 ps
     - 79.3 ps
     - 50.7 ps

Regional gate enable slack at SS: setup 24.8 to 96.7 ps, hold 177.5 to
492.0 ps; at FF setup 240.9 to 394.7 ps, hold 94.5 to 277.8 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Decision
   * - ECO repair rounds (p4)
     - the same flow without the guarded rounds (global route kept round 3's
       -812.0 ps), and two repair rounds on extracted wires in the ECO stage
     - extracted setup -230.4 ps at SS; each ECO round added 250 to 350
       buffers and hold cells, left thousands of new router violations,
       and was taken back; 766 s for the stage
     - no round in the ECO stage
   * - Lane padding (q1)
     - two free sites on each side of every one of the 21,971 response lane
       cells in placement, the rest as this run; at 4 threads
     - placed WNS -55.9 ps, after the clock tree -9.0 ps; global routing 1
       edge short, WNS -265.6 ps after repair (round 2 taken back); 1,790
       router violations, 1,691 after mending, 47 wiring faults; extracted
       setup -111.1 ps at SS (TNS -59.4 ns), +102.3 ps at FF, hold +31.7
       and +8.4 ps; insertion 539.0 ps at SS and 405.0 ps at FF (over the
       380 ps limit), skew without derates 72.2 and 82.7 ps
     - not taken yet: routing and the worst slack gain, but the total slack
       and the clock tree lose; to be judged again with the clock tree's
       rework
