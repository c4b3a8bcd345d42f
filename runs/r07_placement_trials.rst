r07: placement fences and clock slew trials
===========================================

Trials on the depth 2 netlist of commit 412c87a's RTL (unchanged since
b6a4787), with the flow of commit d71ee62 and the settings on each make command
line. Each trial began from the same scan database. They decided the placement
settings of the first full pass (r06). Slack is at SS in mode func.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Result
     - Decision
   * - Fences through repair (f1)
     - every port region fenced to its strip and each channel pair to the south
       band, fences kept through repair and legal placement, density 0.70
     - placed WNS -1,402 ps; repair buffers of nets between fences were
       legalized up to 330 um from their loads (a lane input buffer of port 0
       stood in the fence of pair 3), leaving 1.8 ns slews
     - fences may guide the global placement only
   * - Fences for global placement only (f2)
     - the same fences, taken away after global placement, density 0.70
     - placed WNS -107.8 ps; after the clock tree -113.3 ps (estimated),
       insertion 464 to 496 ps, skew 32.5 ps; global routing left 300 to 317
       gcell edges short, 31% of the die over capacity, WNS -1,003 ps
     - dropped
   * - Lane fences only (l1)
     - only the two lane multiplexers of each port fenced to its half of the
       logic channel, density 0.56
     - global routing left 99 edges short after repair, WNS -484.5 ps
     - dropped
   * - No fences, density 0.56 (f3)
     - the placer's own spread, with the target density at the utilization
     - placed WNS +19.7 ps (ideal clocks), +2.9 ps after the clock tree
       (estimated); global routing found tracks for every edge before repair
     - taken into the first full pass (r06)
   * - Clock sink slew 75 ps (c1)
     - f3's placement, CLOCK_SINK_SLEW = 75 in place of 55
     - insertion 505 to 542 ps at SS (estimated), against 500 to 537 ps at 55
     - no gain; the slew stays at 55 ps

At density 0.70 without fences (the placement of r03 and r05) the placer
crowded the two logic channels beside the centre. At 0.56 it uses the outer
channels too, but still gathers about 65% of the lane multiplexers of all
ports in the centre (x 150 to 350 um, y 45 to 150 um), where the response
buses from all eight channels meet; that area holds most of the detailed
router's violations in r06. The plan's remedy, lanes at mid-height in each
port's own channel (l1), moved the crowding to the columns that the response
buses cross and overflowed global routing.

Not run: a second draw of the placement seed, and fences with other densities.
