r15: surplus hold buffers out, and a denser M6 grid outside the columns
=======================================================================

The flow of commit ad7643f differs from r14's in three ways. The ECO stage
takes hold buffers out of paths that miss a 15 ps setup margin at SS where
the fast corner's hold allows it, and its repair aims 15 ps above zero (0 in
r14). Above and below the reorder columns each rail has an M6 strap every
10.8 um, 0.16 um wide, while over the columns the 21.6 um pattern of 0.288 um
straps stays. Detailed routing starts from up to 250 gcell edges over the
capacity given (150 in r14). The synthesis netlist is r14's (RTL and
synthesis unchanged). The run started from the floorplan at 6 threads as
trial e3, whose route stage stopped at the old limit (229 edges) and ran
again with the limit at 250 on the make command line. The CI run of commit
f90e34c (8 threads, clean checkout, 2,385 s) repeated every figure of the
flow below, and its equivalence check found the final netlist EQUIVALENT.

Diagnosis (r14)
---------------

The sign-off of r14's layout missed setup at 34 endpoints, all on input port
paths. At FF the same endpoints had 46 to 71 ps of hold slack, in the
sign-off and on the flow's extracted wires alike. Most of their paths carried
a chain of hold buffers that the repairs on the global routes had put in for
wires that detailed routing then made shorter. The path from
``port_req_data[276]`` to port 2's ingress register, for example, held six
hold buffers worth 227 ps at SS, although the register stands about 40 um
from its pin. The worst path, from ``port_req_valid[5]`` to port 5's ready register,
has no hold buffer: that register stood 212 um below its pin, drawn by the
tag counts and the regional gate that its other paths meet.

The drop map of r14's layout (the largest drop in each 25 um square, from
the sign-off's ir/VDD.voltage.csv) peaked along the core's south edge (33 to
48 mV on VDD), along its north edge (up to 39 mV) and in the middle band
below the columns (up to 50 mV), and stayed at 11 to 28 mV beside the
columns. The first VDD strap on M6 stood 16.2 um above the core's south edge
and the last 19.0 um below its north edge, and M5's thin straps took 6.0 of
VDD's 12.8 mV of mean drop.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Decision
   * - e1
     - the ECO stage's hold buffer step and 15 ps margin, on r14's routes
     - 202 of the 567 hold buffers on paths under the margin taken out, and
       278 put in elsewhere by the repair's first round; extracted -6.3 ps
       (r14 -6.5), TNS -9.5 ps, hold +44.0 ps (SS) and +18.8 ps (FF);
       endpoints under 10 ps of setup slack 33 (r14 59), under 15 ps 78
       (138); port 5's ready register unchanged at -0.3 ps
     - taken, with e3
   * - e2
     - e1, with M5 straps 0.312 um wide (0.12) and 0.288 um M6 straps every
       10.8 um above and below the columns
     - placed -55.4 ps (r14 -27.4), after the tree -94.3 ps and TNS
       -13.3 ns; global routing 175 edges after repair; stopped before
       detailed routing
     - not taken: the wider straps cost placement and routing too much
   * - e3
     - e1, with 0.16 um M6 straps every 10.8 um above and below the columns
     - see below
     - taken (r15)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Placed setup WNS, TNS
     - -27.4 ps, -1.00 ns
     - -9.5 ps, -0.03 ns
   * - After the tree
     - -58.6 ps
     - -44.9 ps, TNS -2.00 ns
   * - Global routing, edges over the capacity given, before and after repair
     - 427 and 131
     - 539 and 229 (all with free tracks)
   * - Global routing setup WNS
     - -58.2 ps
     - -65.2 ps (the second round, -103.0 ps, taken back)
   * - Detailed routing
     - no violation
     - no violation
   * - ECO, extracted setup before and after
     - -26.4 and -4.7 ps
     - +9.6 and +16.3 ps, 5 of 10 hold buffers taken out
   * - Final, extracted setup at SS and FF
     - -6.5 and +116.8 ps
     - +15.1 and +138.6 ps
   * - Final hold at SS and FF
     - +44.0 and +18.6 ps
     - +50.1 and +20.1 ps
   * - Area, utilization (final)
     - 85,066 um2, 58%
     - 84,959 um2, 58%
   * - Latest late arrival (clock report)
     - 433.3 ps (SS), 312.3 ps (FF)
     - 411.8 ps (SS), 298.8 ps (FF)
   * - Skew with and without derates, SS
     - 93.9 and 56.4 ps
     - 85.3 and 49.9 ps
   * - Skew with and without derates, FF
     - 76.5 and 49.4 ps
     - 69.0 and 43.2 ps
   * - Regional gates' enable slack, SS setup and hold
     - 11.7 to 110.1 ps, 248.0 to 487.4 ps
     - 34.2 to 129.5 ps, 202.4 to 461.1 ps
   * - Regional gates' enable slack, FF setup and hold
     - 205.8 to 385.5 ps, 148.5 to 273.5 ps
     - 224.4 to 383.9 ps, 123.0 to 269.4 ps

The wires that cross the centre cut (x = 252.7 um) on the global routes,
from the route stage's report:

.. list-table::
   :header-rows: 1

   * - Band
     - M2
     - M4
     - M6
   * - south
     - 859 of 1,215 tracks (71%)
     - 780 of 911 (86%)
     - 478 of 683 (70%)
   * - middle
     - 297 of 1,141 (26%)
     - 401 of 856 (47%)
     - 354 of 642 (55%)
   * - macro
     - 49 of 5,331 (1%)
     - 414 of 3,998 (10%)
     - 927 of 2,998 (31%)
   * - north
     - 1 of 502
     - 7 of 376
     - 0 of 282

The placement took another course than r14's, as every grid change has done
so far, and its routes came out faster: the routed layout read +9.6 ps
before any ECO. The hold buffer step had little left to do on it.

Sign-off of slack, electrical, parasitics, power and ir
-------------------------------------------------------

``signoff run --only slack,electrical,parasitics,power,ir -j 4`` on e3's
layout, with its own output folder and r14's pending list, beside the whole
run of r14's layout:

::

   PASS  electrical   13 of 13 items passed, 2291 s
   PASS  parasitics   3 of 3 items passed, 2300 s
   FAIL  slack        36 of 37 items passed, 2302 s
           fail pending/setup/func/SS: nothing fails under the pending row wolin_mxb:slack:setup/func/SS: remove the row
   PASS  power        4 of 4 items passed, 2405 s
   OPEN  ir           0 of 2 items passed, 3113 s
           fail drop/VDD: 5.2179 % (at most 2), 36.5 mV at clkbuf_leaf_22__07087_ (390.906, 72.09)
           fail drop/VSS: 5.4621 % (at most 2), 38.2 mV at rebuffer52157 (240.084, 86.4)
   figures: power_mw=238.45 period_ns=0.833 setup_slack_ns=0.005746 hold_slack_ns=0.010198

Setup meets at every corner in both modes: +5.7 ps at SS in mode func
(``port_req_valid[5]`` to port 5's ready register), +96.3 ps at TT and
+140.0 ps at FF, and +389.6 ps at SS in mode shift. Hold is +10.2 ps at FF,
+28.7 ps at TT and +43.9 ps at SS, on input port paths into the ingress
registers. The only failing item is the stale pending row, which commit
f90e34c removes.

.. list-table:: Share of the mean drop by layer (mV), from scripts/drop_by_layer.py
   :header-rows: 1

   * - Layer
     - VDD r14
     - VDD r15
     - VSS r14
     - VSS r15
   * - M1 and M2 rails
     - 0.7
     - 0.6
     - 0.7
     - 0.6
   * - M5
     - 6.0
     - 2.4
     - 4.2
     - 2.0
   * - M6
     - 2.2
     - 2.1
     - 2.1
     - 1.9
   * - M7
     - 0.5
     - 0.3
     - 0.5
     - 0.4
   * - M8
     - 1.3
     - 1.3
     - 1.9
     - 1.9
   * - M9
     - 2.1
     - 2.0
     - 2.5
     - 2.5
   * - all straps and rails
     - 12.8
     - 8.8
     - 11.8
     - 9.3

The share of the cells' VDD pins over 14 mV fell from 44% to 13%. The worst rows
now lie in the middle band below the columns, where the request buffers
block M1 to M4 (up to 37 mV on VDD), and along the south edge, whose first
VDD strap stands 8.2 um inside it (up to 30 mV). Beside the columns the drop
is 10 to 29 mV, with M6 every 21.6 um. M8 and M9 give 3.3 mV of VDD's mean
drop and 4.4 mV of VSS's at their widest straps. The limit of 2% (14 mV) is
missed by two and a half times at the worst cell, and the drop stays in the
pending list.

Not run on this layout: routing, lvs, drc, grid, placement, macros, corners
and the port audits. The whole sign-off run of this session judged r14's
layout.
