r17: bump pads as sources, and trials of a denser M5 grid and of the clock tree
===============================================================================

The layout is r15's. The sign-off configuration now feeds each rail at the
bumps' pads rather than at one point a bump: each bump of the 50 um arrays
is a 16 um pad, centred on the nearest M9 strap of its rail, and the sources
are points 4 um apart along the straps of that rail under it, three or,
along the east edge, two (commit of this record, scripts/power_sources.py). The trials below started from
commit 810b17a at 6 threads (t1 to t3) or from r15's placement at 4 and 5
threads (c1 to c6), each with its own build folder. None of them is taken,
so the flow and the layout stay r15's.

Diagnosis
---------

r15's worst VDD drop (36.5 mV, 5.2%) lies at a leaf clock buffer in the
16.5 um channel between port 6's two request buffer memories (x from 388.3
to 404.8 um, y from 56.9 to 84.9 um). The sign-off's drop map of that channel
(ir/VDD.voltage.csv, largest drop in each 3 um square) falls from 37 mV at
its west end to 22 mV at its east end along the same rows. The core grid's
VDD straps on M5 stand at x = 389.9 and 400.8 um there, and the rows begin
about 2 um inside the memory's edge, east of the first strap, so the first
strap meets no rail in the channel (its M2 to M5 vias stop at y = 54.8 um).
Each VDD rail of the channel is then fed at one point only, and cells up to
10 um west of it draw their current along 0.018 um rails. The worst VSS
drop (rebuffer52157, 240.1, 86.4 um) lies at the east end of a row in the
same kind of channel under port 3's reorder memories (rows from 227.8 to
240.3 um), whose only VSS strap on M5 stands at x = 232.6 um. Both lie at
row ends beside a memory, where the nearest strap of the rail can be up to
10.8 um away. The rows along the core's south edge, the other warm area of
the map (20 to 30 mV on VDD in 25 um squares), were not traced.

A denser M5 grid shortens those rails, but each strap brings an M2 to M5 via
stack on every rail that it crosses, and the stacks' M3 and M4 pads take
routing tracks.

Trials
------

.. list-table:: Supply grid, flow of 810b17a from the floorplan, judged at global routing
   :header-rows: 1

   * - Trial
     - M5 straps (each rail)
     - M3 and M4 tracks
     - Placed WNS, after the tree
     - Global routing after repair
   * - r15
     - 0.12 um every 10.8 um
     - 4,597,359 and 3,462,186
     - -9.5 ps, -44.9 ps
     - 229 edges, WNS -65.2 ps
   * - t1
     - 0.12 um every 2.7 um
     - 4,277,603 and 3,260,842
     - -26.3 ps, -58.2 ps
     - 574 edges, WNS -123.5 ps, stopped
   * - t2
     - 0.12 um every 3.6 um
     - 4,382,347 and 3,337,892
     - -40.6 ps, -48.1 ps
     - 320 edges, WNS -116.0 ps, stopped
   * - t3
     - 0.12 um every 5.4 um
     - 4,490,079 and 3,400,811
     - -33.5 ps, +12.6 ps
     - 603 edges, WNS -264.0 ps, stopped

Each trial also gave the request buffer memories M5 straps every 2.7 um in
place of 5.4 um. None reached detailed routing, whose limit is 250 edges,
and the overflow does not fall with the strap count, so on this floorplan
the routing can't pay for the denser grid.

.. list-table:: Clock tree, from r15's placement (SS)
   :header-rows: 1

   * - Trial
     - Change
     - After the tree (estimated wires): earliest, latest, skew
     - Final (extracted)
   * - r15
     - none
     - 375.9, 423.6, 47.7 ps; WNS -44.9 ps
     - 342.3, 392.2, 49.9 ps; WNS +15.1 ps
   * - c1
     - TRUNK_REPEATERS = 1
     - 367.1, 414.4, 47.3 ps; WNS -41.5 ps
     - 383.2, 433.5, 50.3 ps; WNS +6.1 ps; 89 edges after global routing
   * - c2
     - sink and branch slew 40 ps
     - 391.5, 427.0, 35.5 ps; WNS -52.1 ps
     - not run
   * - c3
     - buffers at most 60 um apart in the leaf trees
     - 504.7, 560.3, 55.6 ps; WNS -61.6 ps
     - not run
   * - c4
     - TRUNK_REPEATERS = 2
     - 390.0, 442.3, 52.4 ps; WNS -51.7 ps
     - not run
   * - c5
     - c1 and c2
     - 382.7, 417.8, 35.1 ps; WNS -55.9 ps
     - not run
   * - c6
     - c1 with a sink slew of 45 ps
     - 374.8, 412.7, 37.9 ps; WNS -53.3 ps
     - 369.9, 418.2, 48.3 ps; WNS -2.0 ps

The estimates after the tree did not foretell the routed tree. r15's latest
arrival fell 31 ps from the estimate to the extracted wires, c1's rose 19 ps
and c6's 5 ps. c1's latest register (port 0's response lane) sits five
buffer levels below its gate, where r15's sits four below port 7's, and the
wire from c1's trunk repeater to the branch buffer still took 36.1 ps with a
112 ps slew at its end. The tree builder picks its own levels, so a change
that moves the estimate by 10 ps can move the routed tree by 30 to 40 ps
either way. Neither c1 nor c6 is taken.

Sign-off of r15's layout with the pads
--------------------------------------

``signoff run --only power,ir -j 4`` with its own output folder:

::

   PASS  power        4 of 4 items passed, 1108 s
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.8217 % (at most 2), 33.8 mV at clkbuf_leaf_22__07087_ (390.906, 72.09)
           fail drop/VSS: 4.9611 % (at most 2), 34.7 mV at rebuffer52157 (240.084, 86.4)
           note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 580 points of power.sources
   figures: power_mw=238.45

.. list-table::
   :header-rows: 1

   * - Figure
     - One point a bump (r15)
     - 16 um pads (r17)
   * - Worst drop, VDD
     - 36.5 mV, 5.22%
     - 33.8 mV, 4.82%
   * - Worst drop, VSS
     - 38.2 mV, 5.46%
     - 34.7 mV, 4.96%

The pads take about 3 mV off the worst drop, which they leave where it was.
The drop stays open: the row ends beside the memories need M5 straps closer
than 10.8 um, which the trials above show the routing can't give on this
floorplan.

Not run
-------

No trial's layout went through sign-off. Routing, drc, lvs and the rest of
the whole run were not run again on r15's layout.
