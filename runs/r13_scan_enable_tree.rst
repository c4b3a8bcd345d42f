r13: the scan enable's tree repaired with its case lifted
==========================================================

The flow of commit c751375 differs from r12's in one way: slew and
capacitance repair, and the flow's electrical reports, lift the case
analysis that holds ``scan_en`` low in mission mode for their run, and the
repair aims 10% under the slew limit (``SLEW_MARGIN``, flow/repair.tcl).
Fences that hold the port ingress registers under their pins were tried and
stay off (``PORT_REGISTER_BAND = 0``). The synthesis netlist, floorplan and
scan database are r12's (RTL and synthesis unchanged). Every stage ran at 8
threads, from r12's scan database, beside the whole sign-off run of r12's
layout.

Diagnosis (r12)
---------------

The sign-off found 25 pins over the 320 ps slew limit at SS on r12's layout,
all on the scan enable's buffer tree, while the flow's reports found none.
Both read the same wires: the flow's extraction gives net1111 (a BUFx2 with
18 loads) 23.2 fF of wire and 4,367 ohm, the sign-off's 20.7 fF and
4,428 ohm. A timing session on r12's final database with the sign-off's SS
parasitics read 196.2 ps at the input of the repeater rebuffer1169 with the
mission-mode constraints, 393.4 ps before they were read, and 393.4 ps again
once ``unset_case_analysis`` was applied to ``scan_en``; with the case lifted
its slew check listed the same 25 pins with the sign-off's slews, to within
0.3 ps. Along the tree the constant reading falls well under the real one
(7.3 ps against 296.8 ps at the input of one repeater), so the repairs, which
ran with the case held, never saw the tree's slews. ``scan_en`` is the only
input that the mission mode holds, and it reaches only the scan flops'
enables and the regional gates' test enables, so lifting the case changes
the reading on that tree alone.

Trials
------

From r12's scan database, with the settings on the make command line; s6a
and r13 at 8 threads, the others at 4 (r13's stages gave s6b's figures
exactly). Slack is at SS in mode func, on the flow's own reading.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Decision
   * - s6a
     - the repair with the case lifted and a 10% slew margin; each port's
       ingress registers and the output queue's registers that drive the
       response pins or follow ``port_rsp_ready`` (417 a port) held to the
       18 um band under the port's pins during global placement
     - placed WNS -9.4 ps, TNS -40.5 ps (r12 -27.4 ps, -73.0 ps); after the
       tree -9.6 ps, TNS -17.3 ps (r12 -88.2 ps, -5.50 ns); global routing
       1,383 edges over the capacity given before repair and 476 after three
       rounds (r12 611 and 80), WNS -105.8 ps, TNS -42.6 ns; most edges over
       the capacity lie between x = 150 and 350 um and y = 60 and 150 um,
       about the macro band's lower edge, and M5 and M7 carry 94 mm more
       wire; detailed routing not started (limit 100 edges)
     - fences not taken
   * - s6b
     - the repair with the case lifted and a 10% slew margin, no fence
     - after the tree -75.7 ps, TNS -4.65 ns; global routing 495 edges
       before repair, 75 after, WNS -45.9 ps; no router violation;
       extracted -7.9 ps, TNS -147.4 ps, hold +38.8 ps (SS), +19.7 ps (FF);
       no slew or capacitance violator with the case lifted
     - taken (r13)
   * - s6c
     - as s6a with no slew margin
     - after the tree -33.8 ps, TNS -1.79 ns; global routing 1,319 edges
       before repair and 650 after two rounds (the third taken back), WNS
       -119.5 ps; stopped before detailed routing
     - not taken: the fences, not the margin, cost the routing
   * - s6d
     - as s6b, with the ingress registers alone (134 a port) held under the
       pins
     - placed -7.4 ps, TNS -9.8 ps; after the tree -34.4 ps, TNS -4.07 ns;
       global routing 66 edges before repair and 52 after, but WNS -178.5
       ps after the first round and -158.3 ps kept after the third (taken
       back); stopped during detailed routing
     - not taken: the global routes lose 110 ps more than r13's
   * - s6e
     - r13's routes, ECO rounds with a 15 ps setup margin
     - extracted -8.7 ps, TNS -165.8 ps, hold +38.8 ps (SS) and +19.0 ps
       (FF); no router violation
     - not taken: the failing paths are input port paths that the repairs
       do not shorten

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement (ideal clocks)
     - 81 s
     - WNS -46.7 ps, TNS -668.9 ps, hold +20.8 ps; 81,390 um2 with macros,
       55%
   * - Clock tree (estimated wires)
     - 79 s
     - WNS -75.7 ps, TNS -4.65 ns after repair, hold +11.2 ps at SS and
       -3.7 ps at FF (mended at global routing); insertion 485.3 ps at SS and
       357.1 ps at FF with derates (estimated); 83,081 um2
   * - Global routing
     - in the route stage
     - 495 edges over the capacity given before repair; round 1: 247 edges,
       WNS -61.0 ps; round 2: 140 edges, -45.9 ps; round 3: 75 edges,
       -45.9 ps, TNS -2.12 ns, hold +20.0 ps. None short of the layers' own
       tracks, by the router's own summary
   * - Detailed routing
     - 466 s of the 639 s route stage
     - 42,833 violations after the first pass, 56 after the fifth, none
       after the seventh; no antenna violation
   * - ECO (two repair rounds on extracted wires)
     - 68 s
     - setup -30.2 to -6.9 ps, TNS -451.7 to -107.6 ps, hold +1.0 to
       +20.1 ps (both corners); no router violation; no slew or capacitance
       violator with the scan enable's case lifted, before or after
   * - Final (fill, wiring check, extraction, GDS)
     - 22 s and the corner reports
     - 0 wiring faults; 85,058 um2, 58%

The continuous integration command on a clean clone of commit c751375, with
an empty HOME, repeated every figure of this record that it reports
(22:29 to 23:03 UTC, beside this record's sign-off run): the flow's stages,
the clock report, the layout check, the equivalence check (EQUIVALENT, with
``scan_en`` held at 0), the four-state runs (PASS) and the early sign-off on
the placed DEF. The picture in the README is this layout.

Wires across the centre cut (x = 252.7 um) from the global routes, r12's in
brackets: south band M2 820 of 1,215 (798), M4 743 of 911, 82% (747), M6 450
of 683 (453); middle band M2 281 of 1,141 (320), M4 389 of 856 (408), M6 368
of 642 (384); macro band M2 46 of 5,331 (52), M4 429 of 3,998 (435), M6 926
of 2,998, 31% (939); north band 1, 8 and 0 wires.

Timing on extracted wires
-------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - -7.9 ps (r12 -20.6)
     - -147.4 ps (r12 -34.6)
     - +38.8 ps
   * - FF
     - +139.4 ps
     - 0
     - +19.7 ps

41 endpoints fail at SS, all on input port paths: 37 on ``port_rsp_ready[1]``
into the output queue of port 1 (worst -7.9 ps) and four on ``port_req_valid``
and ``port_req_data`` into the ingress registers of ports 2, 4 and 6
(-0.4 ps at worst). ``port_rsp_ready[1]`` runs through three hold buffers
(about 58 ps at SS) before it fans out: at FF the queue's registers are
clocked 62 ps after the register that the port budgets refer to, so its
paths need that much delay for hold (+25.6 ps with the buffers). No
register-to-register path fails.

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
     - 447.9 ps (limit 380; r12 456.9)
     - 75.7 ps (limit 60; r12 98.6)
     - 46.8 ps (target 30; r12 58.5)
   * - FF
     - 318.1 ps (r12 311.1)
     - 75.6 ps (r12 71.6)
     - 49.0 ps (r12 45.1)

Regional gate enable slack at SS: setup 60.3 to 121.1 ps, hold 276.5 to
538.1 ps; at FF setup 244.3 to 418.9 ps, hold 160.9 to 300.0 ps.

Sign-off of slack, electrical and parasitics
--------------------------------------------

``signoff run --only slack,electrical,parasitics -j 2`` on this layout, with
its own output folder (22:28 to 23:07 UTC, 2,302 s), with the pending list
of commit c751375, whose slack and slew rows still gave r12's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - no pin over the slew or capacitance limits in any mode at any corner;
       the check failed only on the pending list's slew row, which matched
       nothing and is removed
   * - slack
     - OPEN, 35 of 36 items: setup -16.0 ps at SS in mode func (r12
       -34.5 ps), 109 of 78,254 endpoints, 0.47 ns in all. Every failing
       endpoint is on an input port path: ``port_rsp_ready`` into the output
       queues of ports 0, 1, 2, 4, 6 and 7 (69, worst -11.7 ps at port 1) and
       into the ingress of port 2 (9), ``port_req_valid`` and
       ``port_req_data`` into the port ingress registers (31, worst -16.0 ps
       at port 5). Setup at TT +82.6 ps, at FF +129.9 ps, mode shift +479.2 ps
       at SS; hold +39.1 ps (SS), +29.3 ps (TT), +13.8 ps (FF)
   * - parasitics
     - every loaded net has full parasitics at every corner

At port 5 the path from ``port_req_valid`` takes 285 ps to the ingress
register, whose clock arrives 57 ps before the reference register's once the
late and early derates are applied.

Sign-off of routing, lvs, drc, power and ir
-------------------------------------------

``signoff run --only routing,lvs,drc,power,ir -j 5`` on this layout, with its
own output folder, from 23:22 UTC (4,566 s), with the pending list of commit
e9e1b4f, whose ir row still gave r11's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - the router's rule checker and trace find nothing
   * - lvs
     - no short and no open: the GDS's metal and vias connect the netlist's
       pins (1,259 s)
   * - drc
     - no rule broken in the 306 of 1,530 windows that the deck ran on
       (4,282 s); 157,930 markers of 16 rules that stock blocks break too are
       not judged
   * - power
     - 237.65 mW on the bench's workload, the memories at the
       specification's power
   * - ir
     - OPEN: static drop 9.452% on VDD (66.2 mV at rebuffer4728, at
       228.1, 86.7 um) and 14.481% on VSS (101 mV at the regional gate of
       port 3, at 239.0, 86.9 um), against 2%; r11's layout, on the same
       grid, read 9.3% and 16.8%

Whole sign-off run of r12's layout
----------------------------------

``signoff run signoff/wolin_mxb.toml -j 7 --record``, the whole
configuration, ran on r12's layout (commit 9a7b8db) from 20:48 UTC and was
stopped at 22:57 UTC, when it could not end within the session. It reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, structure, grid, equiv,
       placement, rtl, gatesim, mutants, crossings, parasitics, corners,
       macros, drc
     - PASS (drc in the 306 of 1,530 windows that the deck ran on; mutants
       with the three survivors that the README lists)
   * - electrical
     - OPEN: 25 pins over the slew limit at SS in both modes, as the pending
       list gave them (the cause of this record)
   * - slack
     - OPEN: setup -34.5 ps at SS in mode func, 93 endpoints, as the pending
       list gave them
   * - rebuilt, frozen, antenna
     - N/A
   * - routing, lvs, power, ir, clocks, sdc, constrained, exceptions,
       levels, goals, faults, record
     - not reported when stopped

The timing sessions of the six mode and corner pairs ran one or two at a
time, and the port audits, one single-threaded session for each mode,
started at 21:28 (shift) and 21:42 (func). Each searches from every one of
the 6,433 port bits in turn, once with the path exceptions held back and once
with them. At the stop they had covered 3,808 (shift) and 3,469 (func) bits
of the first pass, at 30 to 31 bits a minute over the last half hour: the two
passes of func would end after 03:30 UTC. The sign-off's memory scheduler
counts its own process at 60 bytes for each byte of the database and each
timing session at 22, and with the two audits running it started no other
session, so routing, lvs, power and ir, which r12's layout had passed or
not yet run, waited behind them; the clocks, sdc, constrained and exceptions
checks read the audits. A whole run on this layout therefore needs about
seven hours or more, longer than a session keeps before it must land. The
run wrote no runs/signoff.csv.
