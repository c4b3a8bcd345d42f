r06: first full pass to GDS and the whole sign-off
===================================================

The flow of commit 3e48107 (placement density 0.56, no fences; the same at 5c4b133 but for the overflow limit) took the depth 2
netlist of the frozen RTL (b6a4787) from synthesis to GDS, and the whole
sign-off command then ran once on the result. Placement ran at 4 threads and
every later stage at 8, with ROUTE_OVERFLOW_LIMIT = 10 given on the command
line (later committed as 50). A repeat of commit 3e48107's flow with the limit of 50, at 8 threads
throughout and from a fresh build folder, gave the same placed and final DEF
(route stage 1,197 s there).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 20 s
     - 149,968 cells, 34,278 registers
   * - Placement (ideal clocks)
     - 53 s
     - WNS +19.7 ps, hold +20.8 ps; 81,180 um2 with macros, 55.0% of the core
   * - Clock tree (estimated wires)
     - 104 s
     - WNS +2.9 ps after repair (-202.8 ps before), hold +20.0 ps; 82,631 um2
   * - Global routing
     - in the route stage
     - no edge short before repair; WNS -467.1 ps on the global routes; after
       three rounds of repair 3 edges short, WNS -747.2 ps, TNS -124.0 ns;
       22% of the die asks for more tracks than detailed routing can use, up
       to 137% near (217.7, 171.0) um
   * - Detailed routing
     - 1,008 s for the route stage
     - 58,357 violations left when the router stopped gaining (21,595 end of
       line keep-out, 16,908 shorts, 8,910 end of line spacing, 6,033 cut
       spacing, 4,049 metal spacing); by layer M6 18,394, M5 10,388, M3 8,599,
       M4 7,479, M2 5,447; no antenna violation
   * - Final (fill, wiring check, extraction)
     - 18 s and the corner reports
     - 53 wiring faults; extraction kept its result despite the shorts;
       84,437 um2, 57.2%
   * - GDS
     - about 1 min
     - merged with the platform's cell layouts; the 48 macros are black boxes

Timing on extracted wires
-------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - -401.6 ps
     - -47.6 ns
     - +12.4 ps
   * - FF
     - -69.0 ps
     - -0.59 ns
     - -0.9 ps

The worst paths run from a channel's response ingress to the lane
multiplexers of ports on the far side of the centre. At global route their
wire took 735 ps over about 294 um, against about 100 ps on the best layers:
the nets run round the crowded centre and through the macro band on M6.

Clock tree
----------

From the project's clock report on the final database, extracted wires
(``make clock-report``), latest arrivals with derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (limit 380 ps)
     - Skew with derates (limit 60 ps)
     - Skew without derates (target 30 ps)
   * - SS
     - 522.3 ps
     - 104.2 ps
     - 63.1 ps
   * - FF
     - 375.3 ps
     - 89.7 ps
     - 61.1 ps

By region at SS the mean arrival runs from 450.9 ps (pair 0) to 484.6 ps
(port 2), and the skew inside a region from 13.5 ps (pair 1) to 40.0 ps
(port 6). On estimated wires after the tree, the trunk took 173 ps to the
branch buffer's output, the tree from the branch point to the gates 155 to
185 ps, each gate about 45 ps and each leaf tree of 3,111 flops about 150 ps
in four levels of buffers. The gates' enable slacks in that report were read
without the tree's port budgets (the report set the constraints before
declaring the tree built) and are not used; the report is mended and sign-off
times the gates.

Centre cut at global route
--------------------------

Wires across x = 252.7 um by band and layer, from the route guides, against
the tracks over each band's height:

.. list-table::
   :header-rows: 1

   * - Band
     - M2
     - M4
     - M6
   * - South
     - 990 of 1,223
     - 863 of 917
     - 484 of 688
   * - Middle
     - 299 of 1,148
     - 417 of 861
     - 367 of 646
   * - Macro
     - 116 of 5,311
     - 737 of 3,983
     - 1,056 of 2,987
   * - North
     - 4 of 506
     - 1 of 379
     - 3 of 284

The plan's table expects 2,130 response wires on M6 in the macro band (71%)
and 1,120 request wires in the middle and south bands. The macro band carries
half of that on M6, since the lane multiplexers gather beside the centre
(r07), and the south band's M4 is at 94%.

Equivalence
-----------

eqcheck proved the final netlist (``6_final.v``) EQUIVALENT to the RTL with
scan_en held at 0, 48 macros compared at their pins.

Clock report after its mend (commit 19c198f), on the same database in the CI
clone of d1e9215: regional gate enable slack at SS setup 27.7 to 94.9 ps and
hold 182.0 to 471.6 ps; at FF setup at least 204.8 ps and hold at least
102.9 ps.

Whole sign-off
--------------

``signoff run signoff/wolin_mxb.toml -j 2`` ran on this layout with the
configuration of commit 5c4b133 (the pending list still held the two scan port
rows). After 8,326 s:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, design, equiv, rtl, bench, placement, coverage, gatesim,
       power, grid, crossings, mutants, corners, macros
     - PASS
   * - structure
     - FAIL on the two stale scan port rows alone (removed since)
   * - slack
     - FAIL: setup -384.0 ps at SS (440 endpoints), -164.5 ps at TT, -62.2 ps
       at FF, channel ingress to lane multiplexers; hold -3.4, -13.4 and
       -18.6 ps (173 endpoints at FF) from ``port_req_data`` into the ingress
       registers, in both modes
   * - electrical
     - FAIL: 698 pins over the slew limit at SS, 272 at FF, worst 1.373 ns;
       three ports meet logic without a buffer
   * - parasitics
     - FAIL: net20907 has no full parasitics (an open)
   * - drc, routing, clocks, sdc, constrained, exceptions, ir, levels, goals,
       faults
     - still running or not yet reported when this record was written
