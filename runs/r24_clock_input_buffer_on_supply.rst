r24: the clock input buffer over a VDD strap
============================================

Cause
-----

r23's whole sign-off ended OPEN on ir alone: 2.0217% of static drop on VDD
(14.2 mV at ``input56031``, 2.6, 2.4 um) against 2%, with VSS at 1.847%.
Only 13 points of VDD lay over 14.0 mV, all on the rail at y = 2.43 um
between x = 2.2 and 3.6 um (``signoff run --only power,ir`` on r23's
layout, its ``ir/VDD.voltage.csv`` read by script outside the repository).

That rail, shared by the two lowest rows, meets its first VDD via stack at
the M5 strap at x = 10.2 um; the core's VDD straps begin there, 8 um in from
the core's left edge. Along it the drop rose from 3.9 mV at x = 10.2 um to
14.0 mV at x = 4.2 um and stayed flat beyond. The cell at x = 4.2 um is
``clock_trunk_buffer``, the clock pin's input buffer (BUFx24), which the
tree stage places 1 um inside the core's edge at the height of the pin.
Of the 58.3 uW that the 66 cells on that rail left of the stack drew
(sign-off's power per instance), it drew 42.2 uW; the output buffers beyond
it draw little, so the row end follows the buffer's current.

Change
------

``ECO_TRUNK_ON_SUPPLY = 1`` (commit 4c7807b): after its repair rounds the
ECO stage moves the clock input buffer so that its middle stands over the
nearest VDD strap of M5 that crosses its row, at the nearest free place,
with every other cell locked, and routes its two nets again. The earlier
stages and the ECO before that step are r23's.

The layout
----------

r24 is the flow of commit 4c7807b at 4 threads, from r23's routed database
(the flow up to the route stage is unchanged since commit 4abe16b). The two
lowest rows are full of output buffers at x = 10 um, so the buffer moved
from 3.348, 2.160 um to 9.450, 2.700 um, two rows up, where the strap at
x = 10.284 um lies under its middle. The final netlist is r23's byte for
byte (md5 c63f8cf465a59ec7bb8f7ea20c548327); only the buffer's place and
the wires of ``xbar_clk`` and ``clock_trunk`` changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - ECO stage, its last extraction
     - +7.6 ps (SS), hold +20.1 ps
     - +7.0 ps (SS), hold +19.7 ps; detailed routing 0 violations
   * - Final, extracted
     - +5.3 ps (SS), +157.0 ps (FF); hold +52.1 ps (SS), +20.1 ps (FF)
     - +4.5 ps (SS), +157.0 ps (FF); hold +51.4 ps (SS), +20.1 ps (FF)
   * - Clock report, SS
     - 430.5 ps latest with derates, skew 94.2 / 58.6 ps
     - 436.4 ps latest with derates, skew 94.2 / 58.5 ps
   * - Clock report, FF
     - 309.2 ps, skew 72.4 / 46.6 ps
     - 313.4 ps, skew 72.4 / 46.6 ps
   * - Mean arrival of ``xbar_clk`` (reference register)
     - 373.3 ps at SS, 264.8 ps at FF
     - 378.8 ps at SS (``u_port6.u_lane1.lane_data[133]``), 268.8 ps at FF
       (``u_port0.u_lane1.lane_data[12]``)
   * - Global routing
     - 241 edges
     - 241 edges (the route stage is r23's)
   * - Area (design, final)
     - 84,344 um2
     - 84,344 um2

Skews are given with and without derates. The longer wire from the pin to
the buffer delays every ``xbar_clk`` register alike, by 5.6 to 5.9 ps at SS
and 4.0 ps at FF; the skews and the gates' enable slack (15.6 to 66.1 ps for
setup and 213.1 to 484.2 ps for hold at SS, 229.6 to 368.8 ps and 131.8 to
291.2 ps at FF, with derates) are r23's within 0.1 ps. ``ring_clk`` has its
own pin and is unchanged (71.9 ps at SS, 44.6 ps at FF). The figures are the
flow's final reports and ``make clock-report`` on r24's final database.

Static drop
-----------

``signoff run --only power,ir`` on r24's layout: 1.9426% on VDD (13.6 mV at
``input57380``, 113.2, 2.4 um, an input buffer under the channel pins) and
1.847% on VSS (12.9 mV at ``clkbuf_0__07088_``, 332.5, 144.7 um), at
235.27 mW, against 2%. The corner's row end (``input56031``) drops 4.5 mV on
VDD, where it dropped 14.2 mV. The buffer itself drops 3.1 mV on VDD and
7.1 mV on VSS at its new place, 4.6 um from the nearest VSS strap of M5. The
run reported that nothing failed under the pending row of VDD's drop, which
was therefore taken out (commit 21e2a98).

Global routing
--------------

r24's route stage is r23's, with 241 gcell edges over the capacity that the
global router is given. All are horizontal; 132 lie at x = 200 to 220 um and
69 at x = 280 to 300 um, the two edges of the centre column pair, and 233
lie at y = 100 to 160 um (the route stage's congestion report, read by
script outside the repository). Of the 1,072 nets that the report names on
those edges, 852 are nets of repair buffers; 595 have pins on both sides of
the centre pair (x under 222 um and over 282 um), 223 of them on the lane
logic of port 3 or port 4, which the placer put beside the pair at y = 110
to 125 um; and 366 reach port 3's reorder macros, whose pins face port 3's
channel at x = 217 um (probe on r24's final database). Such nets cross the
pair at the lanes' height, on M6 alone, where a branch from the south band
below the macros would not. No change of that was tried.

Sign-off
--------

``signoff run signoff/wolin_mxb.toml -j 8 --record`` ran the whole
configuration on r24's layout from the checkout at commit b2282e1, from
05:45 UTC, with nothing else running. It ended after 3 h 20 min:

::

   SIGNOFF PASS wolin_mxb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - slack
     - PASS in both modes at every corner: setup +0.02 ps at SS in mode
       func (``port_rsp_ready[2]`` into port 2's ``port_rsp_tag[1]``, the
       path of r23's worst), +104.6 ps at TT, +152.8 ps at FF; hold
       +46.8 ps at SS, +28.6 ps at TT, +13.7 ps at FF
       (``port_req_data[717]`` into port 5's ingress data)
   * - clocks
     - PASS: port register skew of ``xbar_clk`` 34.8 ps at SS, 31.9 ps at
       TT and 29.8 ps at FF (``u_port2.u_ingress.ingress_data[5]``) against
       41.65 ps, none of 8,996 port registers over; clock slew 37.3 ps at TT
       against 60 ps
   * - electrical
     - PASS at every corner in both modes: slew 310.6 ps at worst (SS,
       ``_11798_/A``) against 320 ps
   * - routing, lvs, drc
     - PASS: no short or open of 228,322 signal nets; the GDS holds every
       cell and wire of the database; drc ran 258 rules
   * - power, ir
     - power PASS, 235.3 mW on ``test=workload`` at TT; ir PASS, 1.9426% on
       VDD (13.6 mV at ``input57380``) and 1.847% on VSS (12.9 mV at
       ``clkbuf_0__07088_``)
   * - lock, design, size, bench, coverage, structure, equiv, grid, rtl,
       gatesim, placement, macros, mutants, parasitics, corners, crossings,
       sdc, constrained, exceptions, goals
     - PASS; bench 16 items, coverage 100% of 844 lines and 283 branches,
       goals 2.587 reads per cycle, mutants 28 of 30 (18 of 20 in control
       logic)

The input port paths' budgets count from the mean arrival at the port
registers, which moved with every register, so the later clock gave them
nothing: setup at SS fell from +0.3 ps (r23) to +0.02 ps. runs/signoff.csv
is written by this run's ``--record`` (setup +0.000017 ns, hold
+0.013719 ns, 235.27 mW) and replaces r23's. ``make handoff`` wrote the
hand-off views from r24's final database.

A first whole run, from 04:18 UTC, was stopped after its lvs and drc checks
had failed: the GDS that they read was that of an earlier trial of the
same ECO step (the buffer at 5.454, 2.700 um), since a make run started at
the ECO stage had not streamed the GDS again (the final DEF's rule has no
recipe, so make did not see it change). Commit b2282e1 makes the GDS and
the picture depend on the final database; the GDS was streamed again and
the whole run above started on it. The checks of that first run that had
ended before it was stopped (slack, ir and 18 others) passed.

CI
--

The CI run of commit 21e2a98 on a clean checkout, beside the first whole
sign-off run, wrote r24's final DEF and SPEF byte for byte and its final
netlist (md5 c63f8cf465a59ec7bb8f7ea20c548327), moved the buffer to the
same place, found the netlist EQUIVALENT to the RTL after both resets and
ended its four-state runs without a failure (exit 0, about 51 minutes;
route stage 1,436 s, ECO 323 s at 4 threads). Commit b2282e1 changes only
the make rules of the GDS and the picture, and no CI run of it was made
before this record.
