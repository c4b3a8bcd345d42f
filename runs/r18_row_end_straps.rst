r18: M5 straps at row ends, a trial that cut the drop and cost setup
====================================================================

The worst drops of r15's layout lie at row ends beside the request buffer
memories, up to 10.8 um from an M5 strap of their rail (r17 record). This
run adds what those places lack, with ``SUPPLY_PATCHES = 1`` in the flow of
commit 4066f12 (off by default):

- flow/pdn_ends.tcl puts a short M5 strap of a rail just inside each row end
  that lies more than ``END_REACH`` (1.35 um) from an M2 to M5 via stack of
  that rail, over the rows of that channel, with copies of the grid's own
  via stacks on every rail of its net and vias to every M6 strap of its net
  that it crosses. On this floorplan it adds 41 straps.
- One more VDD strap on M6 runs along the core's lower and upper edges,
  since the bands' outer VDD straps stand 8 um inside them and the lower
  edge holds the channel ports' input buffers.
- The request buffer memories, 8.4 um wide, get M5 straps every 2.7 um in
  place of 5.4 um.

Trial t4 ran the flow from the floorplan at 6 threads, with the synthesis
netlist of r15. With ``SUPPLY_PATCHES = 0`` the floorplan database is
byte for byte r15's, and with 1 it is t4's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - t4
   * - Placed setup WNS (ideal clocks)
     - -9.5 ps
     - -56.1 ps
   * - After the tree (estimated wires)
     - -44.9 ps; latest arrival 423.6 ps, skew 47.7 ps
     - -68.2 ps; latest arrival 445.7 ps, skew 35.1 ps
   * - M3, M4, M5 tracks given to global routing
     - 4,597,359, 3,462,186, 5,190,337
     - 4,567,703, 3,443,602, 5,141,552
   * - Global routing after repair
     - 229 edges over the capacity given, WNS -65.2 ps
     - 90 edges, WNS -86.8 ps, TNS -13.65 ns
   * - Detailed routing
     - 0 violations
     - 0 violations
   * - ECO stage
     - +9.6 to +16.3 ps
     - -74.5 ps after round 1, -3.9 ps after round 2
   * - Final, extracted (SS, FF)
     - setup +15.1, +138.6 ps; hold +50.1, +20.1 ps
     - setup -4.3 ps (one endpoint), +98.9 ps; hold +50.2, +19.9 ps
   * - Clock at SS: earliest, latest, skew, latest with derates
     - 342.3, 392.2, 49.9, 411.8 ps
     - 377.5, 437.2, 59.7, 459.0 ps
   * - Area
     - 84,959 um2, 58%
     - 85,501 um2, 58%
   * - Sign-off: slack
     - +5.7 ps (SS, func)
     - -10.4 ps (SS, func), 20 endpoints, TNS -0.07 ns; hold met (+11.0 ps)
   * - Sign-off: ir
     - 4.82% VDD, 4.96% VSS (r17)
     - 2.18% VDD (15.3 mV), 2.83% VSS (19.8 mV)
   * - Sign-off: power
     - 238.45 mW
     - 242.02 mW

The grid costs under 1% of M3, M4 and M5's tracks, and global routing ended
with fewer edges over capacity than r15's. But the placement moved: the
placed WNS of four placements from the same netlist, each with part of the
change, was -47.7 ps without the request buffers' straps, -40.4 ps without
the row-end straps, -34.3 ps with only the edge straps and -18.3 ps with only
the row-end straps, so no one part explains the loss. The tree that the
tree builder made on t4's placement is 45 ps later than r15's, and the
endpoint that fails is the one that binds every run, ``port_req_data[738]``
into port 5's ready register. Its input delay counts from the mean clock
arrival (438.1 ps at the reference register), while the register sits on
port 5's ungated tap, whose clock arrives 59 ps before the reference. Two
more ECO rounds (``ECO_ROUNDS = 4``) gained nothing (-4.4 ps), and
``-latency_for_inputs auto`` on the leaf trees left the tree unchanged.

``signoff run --only slack,power,ir -j 7`` on t4's layout, with its own
output folder:

::

   PASS  power        4 of 4 items passed, 1384 s
   FAIL  slack        35 of 36 items passed, 2700 s
           fail setup/func/SS: -0.010415 ns (at least 0), port_req_data[738] to u_port5.u_ingress.port_req_ready$_SDFF_PP0_/D; 20 of 78254 endpoints miss, by 0.07316 ns in all
   OPEN  ir           0 of 2 items passed, 3048 s
           fail drop/VDD: 2.1816 % (at most 2), 15.3 mV at clkbuf_leaf_63__07081_ (180.252, 96.39)
           fail drop/VSS: 2.8314 % (at most 2), 19.8 mV at input38521 (356.778, 2.7)
   figures: power_mw=242.02 period_ns=0.833 setup_slack_ns=-0.010415 hold_slack_ns=0.010981

The patches take the worst drop from 4.82% to 2.18% on VDD and from 4.96% to
2.83% on VSS. VDD's worst point now lies in the logic channel between port
2's and port 3's reorder columns, and VSS's along the core's lower edge,
whose nearest VSS bumps stand 50 um away (the VSS array begins at y = 50
um).

Decision
--------

Not taken: setup, which r15 meets in the sign-off, would fail. The grid
stays r15's, with the patches kept behind ``SUPPLY_PATCHES`` for a floorplan
or clock tree with setup margin at the input ports.
r19 then takes them, with the ungated port taps one buffer later.

Not run
-------

Routing, drc, lvs, grid and the other checks of a whole run were not run
on t4's layout.
