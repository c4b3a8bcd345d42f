r22: the ports' control registers under their pins, and late port registers mended at the ECO
===============================================================================================

Cause
-----

r21's whole sign-off failed setup at SS on 28 input port paths, from
``port_rsp_ready`` into the ``tags_freed`` registers of ports 2, 3, 4 and 6,
and the port register skew of ``xbar_clk`` at port 6's ungated tap. On r21's
final database (probes outside the repository, extracted wires, SS) the
ingress registers that the port pins reach stood far below their pins: by
the median, ``tags_freed`` 254 um, ``tags_outstanding`` 256 um,
``port_req_ready`` 210 um, the beat count 235 um and the ingress flags 262 um
(Manhattan distance from the pin that reaches them). Port 2's
``tags_freed[4]`` took 275 ps from its pin buffer, seven inverters of them
for the wire, and its leaf was clocked at 359.9 ps with the early derate
against a reference of 421.1 ps with the late one. The logic that those
registers share with the ready flag (the entry and tag counts) had been
placed beside the request buffers, and the whole cluster with it. The
late registers of port 6's ungated tap (up to 54 ps after the mean arrival
at the port registers) hung on leaves that serve a few registers placed
70 to 100 um away from the rest of that tap's tree, in the middle band.

Trials
------

All trials start from r21's netlist and scan database (commit 4e03637's
synthesis, byte for byte) and run the flow's later stages.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t22
     - The 31 control registers of each port (ready flag, beat count, ingress
       flags, entry and tag counts, released tag count, outstanding flag)
       fenced during global placement to the north band of their strip
       (18 um)
     - The placer keeps all other cells out of a fence, so the north band
       lost its pin buffers' room (top-level utilization 31.9% against
       28.6%). Tree -3.7 ps; global routing 1,593 edges at -472 ps, 1,455
       after a repair round; stopped
   * - t23
     - The same registers fenced to two boxes 8 um wide under
       ``port_req_ready`` and ``port_rsp_ready``
     - Tree -5.6 ps (r21: -51.3 ps), latest arrival 442.8 ps; global routing
       1,832 edges, 1,265 after a repair round (-101.2 ps): over the limit
       of 600, stopped. The placer ran three routability steps against r21's
       eight
   * - t23b
     - t23 at 4 threads with the overflow limit at 1,500
     - Detailed routing closed with no violation; final +13.9 ps at SS, hold
       +47.3 / +19.6 ps; port registers up to 44.5 ps after the mean at SS
       (port 5's ungated tap)
   * - t24
     - No fence; after global placement the registers moved to the boxes,
       alone (a) or with the cells of their input cones that a port reaches
       and those fed only by moving cells (b, c)
     - (a) placed -194.6 ps, (b) -226.8 ps: the counts' logic stayed in the
       middle band and the ready flag's paths ran there and back; (c) tree
       -91.0 ps, since the tree stage's timing repair ended worse than it
       began and was taken back as a whole, and hold repair then added
       17,494 buffers; stopped
   * - t25
     - Placement timed with every port's outside delay 60 ps longer (the
       derates and spread about the mean that the tree brings)
     - Tree -56.7 ps, port 2's ``tags_freed[7]`` still the worst at -49.3 ps;
       stopped
   * - t26
     - r21's routed database with an ECO: chains of BUFx4 on the leaves of
       early input registers, ungated tap delay buffers taken out, late port
       registers moved to an earlier leaf of their tree
     - Chains of three stages moved registers 60 ps after the mean; taking a
       tap's delay buffer out made the tap later, since its long output net
       was routed again; moves of up to 139 um broke port 3's ingress
       (-74.5 ps). With chains bounded by the skew aim and moves only beyond
       38 ps: +3.7 ps at SS in the flow, port registers up to 39.7 ps after
       the mean; not taken, as the sign-off reads such input paths about
       7 ps worse than the flow
   * - t27
     - t23b's routed database with the ECO: late registers moved to the
       nearest earlier leaf (z1: no chains; z2: with chains), or the tap's
       own buffer taken out first and moves held within 80 um (z3)
     - z1 -254.9 ps (registers moved up to 235 um, their hash paths long);
       z2 (the same moves) +16.1 ps; z3 +9.4 ps at SS with port registers
       within -13.4 and +31.4 ps of the mean
   * - t28
     - The flow of commit 3e0637b: t23's fences, then an incremental global
       placement without them, and the ECO with two repair rounds
     - Final +15.7 ps at SS, port registers within -28.9 and +39.5 ps of the
       mean at SS and FF. Its whole sign-off run passed slack (36 of 36
       items) and failed electrical on slew at every corner in both modes
       (78 pins over 320 ps at SS, the worst 488.6 ps at rebuffer5628/A); it
       was stopped after about 50 min. Those are single-load nets between the
       channels on either side of the centre column pair, which the detailed
       router leads round for 270 to 400 um where the direct span is about
       85 um; the ECO's two rounds left 103 pins past the limit

The layout
----------

r22 is the flow of commit 7814c3c at 4 threads, t28 with six ECO repair
rounds: the control registers are fenced under their pins during global
placement as in t23, the fences are dropped, and an incremental global
placement without them spreads the rest again, with its routability steps.
The ECO then measures the mean
clock arrival at the port registers at SS (382.3 ps over 9,038 registers),
takes the own buffer out of ports 0's and 6's ungated taps (latest port
registers 45.7 and 40.9 ps after the mean, buffers of 20.4 and 14.3 ps),
clocks 4 input registers later through 2 BUFx4, takes 19 of 32 hold buffers
on late paths out and runs its repair rounds, which bring the pins past the
slew limit from 109 to 2 (321.1 ps in the flow's reading).

.. list-table::
   :header-rows: 1

   * - Stage
     - r21
     - r22
   * - Placement, setup WNS (ideal clocks)
     - -24.6 ps
     - -65.5 ps
   * - After the tree
     - -51.3 ps
     - -4.3 ps (SS)
   * - Global routing after its repairs
     - 342 edges, -43.7 ps
     - 205 edges, -197.0 ps (a second round, 233 edges and -304.6 ps, was
       taken back)
   * - Detailed routing
     - 0 violations
     - 0 violations
   * - ECO, extracted
     - -15.2 ps (SS)
     - -4.6 ps before, +14.8 ps after
   * - Final, extracted
     - -16.1 ps (SS), +120.1 ps (FF); hold +41.3 ps (SS), +16.3 ps (FF)
     - +15.2 ps (SS), +142.2 ps (FF); hold +40.8 ps (SS), +20.1 ps (FF)
   * - Clock report, SS
     - 473.9 ps latest, skew 113.4 / 73.2 ps
     - 414.9 ps latest, skew 95.2 / 57.6 ps
   * - Clock report, FF
     - 340.9 ps, skew 89.5 / 62.5 ps
     - 308.6 ps, skew 84.0 / 57.5 ps
   * - Area (design, final)
     - 84,805 um2
     - 84,075 um2

Distances from the pin (median, the same probe): ``tags_freed`` 42 um,
``tags_outstanding`` 53 um, ``port_req_ready`` 49 um, the beat count 53 um,
ingress flags 59 to 63 um, ingress data 43 um (r21: 100 um). Their worst
input setup slacks at SS in the flow: ``tags_freed`` +23.3 ps (r21: -16.1),
``port_req_ready`` +23.4 ps, ``ingress_data`` +20.9 ps. Port registers lie
within -28.9 and +31.6 ps of their mean at SS and within -20.9 and +39.5 ps
at FF (port 0's ungated tap), against 41.65 ps. The regional gates' enable
slack is 29.0 to 112.0 ps for setup and 186.9 to 465.1 ps for hold at SS,
229.7 to 410.9 ps and 109.2 to 269.1 ps at FF. Global routing's 205 edges
lie over the macro band, all with free tracks.

Mean clock arrival (the clock report of the final database, the register
nearest the mean in brackets): ``xbar_clk`` 360.1 ps at SS
(``u_port5.u_ingress.link_data[29]``) and 253.8 ps at the fast corner
(``u_chpair2.gen_channel[1].u_request.entry[202]``); ``ring_clk`` 59.5 ps
(``u_ring.hash_mask[0]``) and 36.3 ps (``u_ring.hash_mask[4]``).

CI
--

The CI run of commit 3e0637b (t28) on a clean checkout, beside its whole
sign-off, passed (exit 0) in 38 min 51 s, the route stage taking 846 s at
4 threads, and wrote t28's final netlist byte for byte (md5
917d14bca418d0862cc7c12ff87efb2b), EQUIVALENT to the RTL after both resets.

The CI run of commit 7814c3c (r22) on a clean checkout, beside r22's whole
sign-off, passed (exit 0) in 39 min 34 s (route stage 829 s, ECO 228 s) and
wrote r22's final netlist byte for byte (md5
8ef6c481aafad3f40572f796290e44fc), EQUIVALENT to the RTL after both resets.

``make handoff`` wrote the hand-off views from r22's final database.

Sign-off
--------

``signoff run signoff/wolin_mxb.toml -j 6 --record`` ran the whole
configuration on r22's layout, as the flow of commit 7814c3c built it, from
16:50 UTC; the CI run of that commit ran beside it for its first 40 minutes.
It ended after 3 h 23 min:

::

   SIGNOFF OPEN wolin_mxb (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - slack
     - PASS in both modes at every corner: setup +7.9 ps at SS in mode func
       (``port_rsp_ready[1]`` into port 1's output queue), +104.4 ps at TT,
       +152.1 ps at FF; output paths +53.0 ps at SS; hold +30.9 ps at SS,
       +21.8 ps at TT, +10.4 ps at FF (``port_req_data`` into port 1's
       ingress data)
   * - clocks
     - PASS: port register skew of ``xbar_clk`` 29.9 ps at SS
       (``u_port2.u_ingress.ingress_data[5]``), 34.2 ps at TT and 36.9 ps
       at FF (``u_port0.u_ingress.ingress_valid``) against 41.65 ps, none of
       8,997 port registers over; clock slew 44.4 ps at TT against 60 ps
   * - electrical
     - PASS at every corner in both modes: slew 314.1 ps at worst (SS,
       ``rebuffer5258/A``) against 320 ps
   * - routing, lvs, drc
     - PASS: no short, open or rule violation of 226,287 signal nets; drc
       ran 258 rules
   * - power, ir
     - power PASS, 232.2 mW on ``test=workload`` at TT; ir OPEN, 2.9929% on
       VDD (20.9 mV at ``rebuffer41156``, 169.9, 160.1 um) and 2.8593% on
       VSS (20 mV at ``clkbuf_0__07087_``, 325.1, 144.2 um)
   * - lock, design, size, bench, coverage, structure, equiv, grid, rtl,
       gatesim, placement, macros, mutants, parasitics, corners, crossings,
       sdc, constrained, exceptions, goals
     - PASS; bench 16 items, goals 2.587 reads per cycle, mutants 28 of 30
       (18 of 20 in control logic)

The drop grew from r21's: VDD's worst point lies in the logic channel
between port 2's and port 3's columns, where the incremental placement packs
cells more densely. runs/signoff.csv is written by this run's ``--record``
(setup +0.00788 ns, hold +0.010376 ns, 232.18 mW) and replaces r21's. Not
run: the own IR check of the taps option, and any trial of the drop on this
layout.
