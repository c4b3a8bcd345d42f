r19: straps at row ends, with the ungated port taps one buffer later
===================================================================

The flow of commit 35b7974 builds r18's supply grid (``SUPPLY_PATCHES = 1``)
and, once the clock tree is built, drives each of the eight ungated port taps'
trees through one more BUFx12f (``FREE_TAP_DELAY``). The run (trial c10)
started from t4's placement at 6 threads, which is the placement that this
flow makes, with the synthesis netlist of r15.

Cause
-----

On t4 the 20 endpoints that failed in the sign-off were all input port paths
into port ingress registers: the ready flags (``port_req_ready``), the
outstanding count and the freed tags. Their input delays count from the mean
clock arrival at the port registers (438.1 ps at the reference register on
t4), and these registers hang on the ungated port taps, whose clock came
59 ps earlier at port 5's ready register. A later clock on those taps gives
every such path that time, at the cost of the paths from gated registers into
them, whose hold the repairs cover. One BUFx12f after each tap moved the
ungated groups' arrivals about 14 ps later, and the setup WNS after the tree
from -68.2 to -52.9 ps (TNS -4.44 to -3.39 ns), on estimated wires.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - t4 (r18)
     - r19
   * - Placed setup WNS (ideal clocks)
     - -9.5 ps
     - -56.1 ps
     - -56.1 ps
   * - After the tree
     - -44.9 ps
     - -68.2 ps
     - -52.9 ps
   * - Global routing after repair
     - 229 edges, WNS -65.2 ps
     - 90 edges, WNS -86.8 ps
     - 122 edges, WNS -41.8 ps, TNS -2.03 ns
   * - Detailed routing
     - 0 violations
     - 0 violations
     - 0 violations (route stage 1,086 s)
   * - ECO stage
     - +9.6 to +16.3 ps
     - -74.5 to -3.9 ps
     - -2.0 to +7.0 ps; 403 of 729 hold buffers taken out
   * - Final, extracted: setup SS, FF
     - +15.1, +138.6 ps
     - -4.3, +98.9 ps
     - +7.1, +108.5 ps
   * - Final, extracted: hold SS, FF
     - +50.1, +20.1 ps
     - +50.2, +19.9 ps
     - +41.5, +20.1 ps
   * - Clock at SS: earliest, latest, skew, latest with derates
     - 342.3, 392.2, 49.9, 411.8 ps
     - 377.5, 437.2, 59.7, 459.0 ps
     - 386.5, 448.8, 62.4, 471.3 ps
   * - Clock at FF: earliest, latest, skew, latest with derates
     - 241.4, 284.6, 43.2, 298.8 ps
     - 265.3, 316.8, 51.5, 332.6 ps
     - 274.4, 327.4, 52.9, 343.7 ps
   * - Regional gates' enable slack, SS setup and hold
     - 34.2 to 129.5, 202.4 to 461.1 ps
     - not read
     - 68.9 to 141.0, 266.6 to 494.5 ps
   * - Area
     - 84,959 um2, 58%
     - 85,501 um2, 58%
     - 86,105 um2, 58%

The wires across the centre cut (x = 252.7 um) at global route are 935 of
2,998 M6 tracks over the macro band (31%), 738 of 911 M4 tracks over the
south band (81%) and 895 of 1,215 M2 tracks there (74%); the specification's
table gives every band.

Sign-off
--------

``signoff run --only slack,power,ir -j 6`` on the layout, with its own output
folder:

::

   PASS  power        4 of 4 items passed, 2215 s
   PASS  slack        36 of 36 items passed, 2416 s
   OPEN  ir           0 of 2 items passed, 2896 s
           fail drop/VDD: 2.2397 % (at most 2), 15.7 mV at clkbuf_2_3__f__07089_ (437.454, 71.01)
           fail drop/VSS: 2.9497 % (at most 2), 20.6 mV at input38524 (356.994, 2.7)
   figures: power_mw=243.46 period_ns=0.833 setup_slack_ns=0.001369 hold_slack_ns=0.010809

.. list-table:: Worst slack in the sign-off (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +1.4 (``port_req_valid[5]`` to port 5's ready register)
     - +26.6
   * - func, TT
     - +86.1
     - +22.0
   * - func, FF
     - +125.2
     - +10.8 (``port_req_data[480]`` into port 3's ingress register)
   * - shift, SS
     - +433.7
     - +26.6
   * - shift, FF
     - +637.9
     - +10.8

Setup and hold are met at every corner in both modes, with 1.4 ps of setup
to spare at SS on the path that binds every run. The drop falls from 4.82%
to 2.24% on VDD and from 4.96% to 2.95% on VSS. VDD's worst point lies at a
clock buffer in the logic channel between port 6's and port 7's columns, at
the height of the request buffer memories, and VSS's along the core's lower
edge, whose nearest VSS bumps stand 50 um away.

Decision
--------

Taken: setup stays met, the drop is less than half of r15's and global
routing leaves 122 edges over capacity in place of 229. The clock tree is
worse than r15's: the latest arrival with derates rises from 411.8 to
471.3 ps against the 380 ps limit, and the skew without derates from 49.9 to
62.4 ps. The latest arrival is now on a delayed tap (port 2's ungated group,
448.8 ps without derates), but t4's tree, without the delay, was already
45 ps later than r15's.
The pending rows carry the new figures.

Not run
-------

Routing, drc, lvs, grid, clocks, electrical, parasitics and the other checks
of a whole run were not run on this layout. The CI run of commit 35b7974 on
a clean checkout (8 threads, 1,788 s) repeated every figure of the flow
above, and its equivalence check found the final netlist EQUIVALENT.
