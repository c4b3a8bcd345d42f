r09: placement for routability, and the whole sign-off
=======================================================

The flow of commit 4d7f6b8 took the depth 2 netlist of the frozen RTL
(b6a4787) from synthesis to GDS at 8 threads (the final stage and its reports
at 4), with the placer's routability target at 0.8 in place of 1.0 and every
port buffer kept through the repairs. The ECO stage has no round in this
commit, so the routed database passes to the final stage unchanged. The whole
sign-off command then ran once on the result. Trials on the way are listed at
the end.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement (ideal clocks)
     - 57 s
     - WNS -0.7 ps, TNS -1.5 ps, hold +21.0 ps; 81,170 um2 with macros, 55%
       of the core
   * - Clock tree (estimated wires)
     - 153 s
     - WNS -11.1 ps after repair, hold -3.0 ps; 82,379 um2
   * - Global routing
     - in the route stage
     - 1 edge short before repair, WNS -485.5 ps on the global routes; after
       three rounds of repair 1 edge short, WNS -380.3 ps, TNS -111.0 ns,
       hold +5.5 ps; 21% of the die asks for more tracks than detailed
       routing can use, up to 148% near (218.9, 70.7) um
   * - Detailed routing
     - 1,500 s for the route stage
     - 2,828 violations left when the router stopped gaining (998 end of
       line keep-out, 893 shorts, 410 end of line spacing, 207 cut spacing,
       195 metal spacing, 83 dead ends); no antenna violation
   * - Final (fill, wiring check, extraction)
     - 25 s and the corner reports
     - 85 wiring faults; 84,775 um2, 57%
   * - GDS
     - about 1 min
     - merged with the platform's cell layouts; the 48 macros are black boxes

The router's violations lie at x 150 to 350 um, most of them at y 100 to
200 um, in the logic channels beside the centre where the lane multiplexers
gather (counts in 50 um squares from the router's report):

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 150
     - x 200
     - x 250
     - x 300
   * - 150 to 200
     - 216
     - 857
     - 671
     - 291
   * - 100 to 150
     - 30
     - 245
     - 291
     - 96
   * - 50 to 100
     - 20
     - 8
     - 33
     - 1

Wires across the centre cut (x = 252.7 um) from the global routes:

.. list-table::
   :header-rows: 1

   * - Band
     - M2
     - M4
     - M6
   * - Macro
     - 84 of 5,311
     - 741 of 3,983
     - 1,172 of 2,987 (39%)
   * - Middle
     - 318 of 1,148
     - 439 of 861
     - 381 of 646
   * - South
     - 974 of 1,223
     - 835 of 917 (91%)
     - 477 of 688
   * - North
     - 48 of 506
     - 26 of 379
     - 8 of 284

Timing on extracted wires
-------------------------

From the flow's corner reports, one corner a session, rerun on this layout
with the wires read before the constraints (the reports of commit 1c00d1d):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS
     - -149.8 ps
     - -25.2 ns
     - -20.6 ps
     - -0.13 ns
   * - FF
     - +118.6 ps
     - 0
     - -23.8 ps
     - -0.41 ns

The worst setup path at SS starts at a response ingress register
(``u_chpair1.gen_channel[1].u_response.head_data[194]``) whose net to the
lanes has a repeater with 461 ps of wire behind it. By register, 252 and 239
of the failing endpoints are the output data of ports 1 and 5, and 10 to 19
in each port are lane registers. Hold fails at both corners from
``port_req_data`` into the ingress registers of port 7 (15 endpoints at SS,
42 at FF), and of ports 1, 2, 3 and 6 at FF: the hold repair on the global
routes saw +5.5 ps, and no repair ran on extracted wires. 190 pins are over
the slew limit at SS, worst 735.5 ps.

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
     - 542.9 ps (limit 380)
     - 118.7 ps (limit 60)
     - 75.4 ps (target 30)
   * - FF
     - 372.6 ps
     - 87.2 ps
     - 58.4 ps

Regional gate enable slack at SS: setup 35.4 to 95.0 ps, hold 189.0 to
487.2 ps; at FF setup at least 230.9 ps and hold at least 100.5 ps.

The reports read the constraints before the wires up to commit 4d7f6b8, and
so did the clock tree and route stages of this layout. The
constraints choose the port budgets' reference register by its clock arrival
when they are read, so with no wires they chose one whose arrival on the
extracted wires was about 48 ps before the mean (422.6 ps at SS against
441.6 to 517.1 ps at the registers), and hold at the ports read -30.9 ps
at SS and -13.2 ps at FF. The sign-off reads the extracted wires first.

Whole sign-off
--------------

``signoff run signoff/wolin_mxb.toml -j 3`` ran on this layout from
23:00 UTC, with the pending list of commit 2534f3a (r06's rows). The results
below are those it had printed after 9,679 s; the table says which checks
had not reported when this record was written.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, design, structure, bench, coverage, placement, equiv,
       rtl, gatesim, mutants, crossings, grid, power, macros, corners
     - PASS (antenna, rebuilt and frozen N/A: the kit has no antenna rules,
       and no view or freeze is listed); the bench measures 2.611 reads a
       cycle
   * - slack
     - FAIL: setup -143.7 ps at SS in mode func (723 of 78,254 endpoints),
       from ``u_chpair0.gen_channel[0].u_response.head_data[77]`` to a lane
       register of port 5; setup met at TT and FF and in mode shift. Hold
       -24.5 ps at SS (23 endpoints), -23.4 ps at TT (60), -28.3 ps at FF
       (272), both modes, from ``port_req_data`` into the ingress registers
       of port 7 and others
   * - electrical
     - FAIL: 232 pins over the 320 ps slew limit at SS, 135 at TT, 119 at FF,
       worst 719 ps; every port now has its buffer (r06's row is stale)
   * - parasitics
     - FAIL: net30639 has no full parasitics (an open at u_port0.u_lane1)
   * - ir
     - FAIL: static drop 22.3% on VDD and 32.3% on VSS against 2%, worst at
       the request buffer macros of ports 0 and 7; 434 mW, average drop 5.3%
       and 6.1%
   * - lvs
     - FAIL: 431 shorts and 1 open traced in the GDS
   * - drc
     - FAIL on 9 rules in the 306 of 1,530 windows that the deck ran on:
       spacing of M4 (74 markers), M5 (72), M6 (40), M7 (2), V4 (7), V5 (26),
       V6 (6), corner spacing of M2 and M3 (1 each), nearly all near
       (297, 158) um at the crowded centre; 195,554 markers of 15 rules that
       stock blocks break too are not judged
   * - routing, clocks, sdc, constrained, exceptions, levels, goals, faults,
       record
     - not reported when this record was written: after about 2 h 10 min
       the port audit of mode func at SS had passed all 6,433 port bits once
       and about 1,500 in a second pass, and the routing check waited for
       memory behind it; the run was stopped with the session, unfinished

The misses stand in signoff/pending with these figures, under their sign-off
keys. The hold misses come from this layout's port budgets, which its clock
tree and route stages chose before any wire; the flow of r10 has mended
that, but its layout has not been through the sign-off.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Decision
   * - Layer adjustment (p3)
     - placement and global routing hold back 20% of each signal layer's
       tracks
     - placed WNS -4.6 ps; after the clock tree -94.2 ps; global routing left
       1,298 edges short; stopped at global routing
     - dropped
   * - Trunk repeaters (c3)
     - two buffers on the trunk between the pin's buffer and the branch point
     - insertion 519.1 to 554.6 ps at SS (estimated), against 504.9 to
       536.6 ps without: the three buffers cost what the shorter wires gain
     - dropped
   * - Branch tree slew (c2, c4, c5)
     - slew aim of the tree from the branch point 80 ps in place of 55, with
       0, 1 or 2 trunk repeaters and an SLVT trunk buffer
     - insertion at most 523.1, 534.5 and 526.1 ps at SS (estimated), within
       15 ps of the first pass's tree
     - dropped; the tree from the branch point takes 4 or 5 levels and
       about 200 ps whatever the aim
   * - Repair under the sign-off's reading (e1)
     - the ECO stage with the router's own estimate of the sign-off's
       coupling
     - setup -995.7 ps and hold -58.0 ps read on the extracted wires; its
       first round added 3,412 hold buffers and its second started from
       104,273 router violations
     - stopped; the ECO stage times on the plain reading
