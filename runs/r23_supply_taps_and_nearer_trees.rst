r23: the supply taps on, and each ungated register on the nearer tree
=====================================================================

Cause
-----

r22's whole sign-off ended OPEN on ir alone, with 2.99% of static drop on
VDD and 2.86% on VSS against 2%. The short M5 supply taps (``SUPPLY_TAPS``,
r20) had met 2% on r19's layout, but their trials then missed setup at SS on
input port paths, which r22's port fences and ECO now hold.

The ungated tree of port 0 was the latest of the block at FF on r22's final
database, and at both corners on t29's below (the flow's clock report). In
both (probe outside the repository, extracted wires, SS) its tap stands
beside the branch point, as each ungated port tap does, and the tree builder
put its root buffer at x = 88 um,
y = 162 to 170 um, halfway between two groups of sinks. 134 of the tree's
137 registers hang on leaves in port 0's column (x 15 to 90 um, y 160 to
295 um); the other three are port 0's response priority registers, which the
placer puts beside the response crossbar in the south band (x 194 um,
y 80 um). The root's net was 341 um long in r22 and 393 um in t29, and the
column's leaf buffers switched at 404 to 412 ps in r22 and at 437 to 449 ps
in t29. On t29's placement every port's three response priority registers
lie there, 150 to 370 um from the median of their port's ungated registers.

Changes
-------

- ``flow/cts.tcl`` (commit 7fc86f1): each ungated register joins the nearer
  of two trees, its port's or the core's, by the Manhattan distance to the
  median of their sinks. On this placement 3 registers of each port (5 of
  port 4) join the core's tree.
- ``SUPPLY_TAPS = 1`` (commit 4abe16b): the VSS strap along the core's lower
  edge and the short M5 taps of flow/pdn_taps.tcl before global routing.

Trials
------

All start from r22's synthesis netlist (the synthesis of the frozen RTL with
the reset repair, byte for byte) and run at 4 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t29
     - r22's flow with ``SUPPLY_TAPS = 1``, from the floorplan (the strap
       along the lower edge changes the floorplan database, and placement
       with it)
     - Placed +24.2 ps with ideal clocks, tree -6.5 ps; 2,988 taps; global
       routing 205 edges after its repairs; final -2.9 ps at SS (one
       endpoint), hold +38.9 / +6.5 ps. Port 0's ungated registers lay up to
       81.6 ps after the mean arrival at the port registers before the ECO,
       and up to 46 ps after it once the ECO had taken the tap's own buffer
       out; latest arrival with derates 449.4 ps at SS
   * - t30
     - The nearer trees (commit 7fc86f1) on r22's placement, taps off
     - Tree -25.1 ps; global routing 178 edges after one repair round (a
       second, 151 edges at -229.3 ps, was taken back); final +16.2 ps at SS
       and +161.4 ps at FF, hold +40.5 / +19.5 ps; latest arrival with
       derates 433.0 ps at SS and 305.1 ps at FF, skew without derates
       66.7 and 49.9 ps. ``signoff run --only power,ir``: 2.99% on VDD
       (``rebuffer73678``, 176.7, 158.5 um) and 2.91% on VSS
       (``clkbuf_leaf_10_clock_branch``, 236.2, 86.4 um) at 230.3 mW
   * - t31
     - r23's tree database with ``TAP_ROW_ENDS = 1`` (flow/pdn_taps.tcl):
       84 M6 straps that stopped short of the core's left and right edges
       drawn on to them, so that taps reach the row ends there
     - 3,050 taps, the worst modelled rail drop 13.4 mV against 21.7 mV;
       global routing 292 edges after one repair round; final -73.3 ps at
       SS on lane data registers and on the enables of three port gates,
       with 918 hold buffers before the ECO (r23: 483). Not taken; its drop
       is given below

The layout
----------

r23 is the flow of commit 4abe16b at 4 threads: t29's placement, the nearer
trees, 3,017 taps before global routing, and r22's ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - r22
     - r23
   * - Placement, setup WNS (ideal clocks)
     - -65.5 ps
     - +24.2 ps
   * - After the tree
     - -4.3 ps (SS)
     - -6.7 ps (SS)
   * - Global routing after its repairs
     - 205 edges, -197.0 ps
     - 241 edges, -198.7 ps (a third round, 235 edges at -264.6 ps, was
       taken back)
   * - Detailed routing
     - 0 violations
     - 0 violations
   * - ECO
     - ports 0's and 6's ungated taps lose their own buffer; 4 input
       registers clocked later; 19 of 32 hold buffers out
     - no tap loses its buffer and no register moves; 205 input registers
       clocked later through 44 chains of one BUFx4; 160 of 483 hold buffers
       out
   * - Final, extracted
     - +15.2 ps (SS), +142.2 ps (FF); hold +40.8 ps (SS), +20.1 ps (FF)
     - +5.3 ps (SS), +157.0 ps (FF); hold +52.1 ps (SS), +20.1 ps (FF)
   * - Clock report, SS
     - 414.9 ps latest with derates, skew 95.2 / 57.6 ps
     - 430.5 ps latest with derates, skew 94.2 / 58.6 ps
   * - Clock report, FF
     - 308.6 ps, skew 84.0 / 57.5 ps
     - 309.2 ps, skew 72.4 / 46.6 ps
   * - Area (design, final)
     - 84,075 um2
     - 84,344 um2

Skews are given with and without derates. r19's figures, which the listed
misses are held to, were 471.3 ps, 104.4 ps with derates at SS and 83.4 ps
at FF. Port registers lie within -23.0 and +33.8 ps of their mean at SS and
within -17.9 and +30.9 ps at FF (probe, extracted wires; r22: -28.9 to
+31.6 and -20.9 to +39.5 ps). Port 0's ungated registers span 10.7 ps at SS
and 8.4 ps at FF. Global routing's 241 edges lie over the macro band (x 160
to 345 um, y 87 to 166 um), most of them at the mouths of the channels
beside the centre column pair. The regional gates' enable slack at SS is
15.7 to 66.1 ps for setup and 213.9 to 484.2 ps for hold, and 229.7 to
368.8 ps and 131.9 to 291.1 ps at FF (project's clock report, with derates).
95.2% of the ``xbar_clk`` flops are behind a regional gate.

Mean clock arrival (the clock report of the final database, the register
nearest the mean in brackets): ``xbar_clk`` 373.3 ps at SS
(``u_port3.u_output_queue.entry_data[389]``) and 264.8 ps at the fast
corner (``u_port6.u_reorder.got_first[104]``); ``ring_clk`` 71.9 ps
(``u_ring.applied_mask[4]``) and 44.6 ps (``u_ring.applied_mask[3]``).

Static drop of the trials
-------------------------

``signoff run --only power,ir`` on r23's layout: 2.0217% on VDD (14.2 mV at
``input56031``, 2.6, 2.4 um) and 1.847% on VSS (12.9 mV at
``clkbuf_0__07088_``, 332.5, 144.7 um), at 235.3 mW. Only 13 points of VDD
lie over 14.0 mV, all within 10 um of the core's lower left corner. There
the core's VDD M5 and M6 straps begin at x = 10.2 um, 8 um in from the
core's edge, and the rail under the row of output buffers at the lower edge
drops from 3.9 mV at x = 10 um to 14.2 mV at its end. A tap needs an M6
strap of its net above it, so the taps could not reach that row end; t31
draws the M6 straps on to the core's sides for that reason.

The same on t31's layout: 2.0124% on VDD (14.1 mV at
``clkbuf_leaf_56__07085_``, 214.1, 135.8 um, a leaf buffer of port 3's gated
tree beside the centre column pair, 13.3 mV on r23) and 1.8764% on VSS (13.1
mV at ``load_slew93073``, 291.9, 125.3 um), at 234.3 mW. The row end at the
lower left corner dropped 5.8 mV there. The next points on VDD, on both
layouts, are that leaf buffer and the input buffers under the channel pins
at x = 102 and 113 um (12.3 to 13.6 mV), 0.4 to 1.7 mV under the limit of
14.0 mV.

CI
--

The CI run of commit 4abe16b on a clean checkout, beside r23's whole
sign-off and the trials, wrote r23's final netlist byte for byte (md5
c63f8cf465a59ec7bb8f7ea20c548327), EQUIVALENT to the RTL after both resets,
and ended its four-state runs without a failure; it took about 52 minutes
on the shared machine (route stage 1,481 s, ECO 304 s at 4 threads).

Sign-off
--------

``signoff run signoff/wolin_mxb.toml -j 6 --record`` ran the whole
configuration on r23's layout, as the flow of commit 4abe16b built it, from
22:07 UTC, in a copy of the tree outside the checkout's folder, with the
pending list of commit 0e0985f (r22's); the CI run and the trials t30 and
t31 ran beside it. It ended after 3 h 21 min:

::

   SIGNOFF OPEN wolin_mxb (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock was not applicable, since the locked limits are not found from that
folder; ``signoff run --only lock`` in the checkout passed 2 of 2.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - slack
     - PASS in both modes at every corner: setup +0.3 ps at SS in mode func
       (``port_rsp_ready[2]`` into port 2's ``port_rsp_tag[1]``, a path
       with four hold buffers), +104.8 ps at TT, +152.5 ps at FF; hold
       +47.2 ps at SS, +28.8 ps at TT, +13.5 ps at FF (``port_req_data[717]``
       into port 5's ingress data)
   * - clocks
     - PASS: port register skew of ``xbar_clk`` 34.8 ps at SS, 31.9 ps at
       TT and 29.8 ps at FF (``u_port2.u_ingress.ingress_data[5]``) against
       41.65 ps, none of 8,996 port registers over; clock slew 37.3 ps at TT
       against 60 ps
   * - electrical
     - PASS at every corner in both modes: slew 310.5 ps at worst (SS,
       ``_11798_/A``) against 320 ps
   * - routing, lvs, drc
     - PASS: no short, open or rule violation of 228,322 signal nets; drc
       ran 258 rules
   * - power, ir
     - power PASS, 235.3 mW on ``test=workload`` at TT; ir OPEN, 2.0217% on
       VDD (14.2 mV at ``input56031``, 2.6, 2.4 um) and 1.847% on VSS
       (12.9 mV at ``clkbuf_0__07088_``), which passes
   * - design, size, bench, coverage, structure, equiv, grid, rtl, gatesim,
       placement, macros, mutants, parasitics, corners, crossings, sdc,
       constrained, exceptions, goals
     - PASS; bench 16 items, goals 2.587 reads per cycle, mutants 28 of 30
       (18 of 20 in control logic)

The flow reads the worst setup path 5.0 ps better than the sign-off (+5.3
against +0.3 ps). runs/signoff.csv is written by this run's ``--record``
(setup +0.000333 ns, hold +0.013512 ns, 235.26 mW) and replaces r22's.
``make handoff`` wrote the hand-off views from r23's final database. Not
run: a whole sign-off of t31's layout, and any trial of the row end straps
with a routing that meets setup.
