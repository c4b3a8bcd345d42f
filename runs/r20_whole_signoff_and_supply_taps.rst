r20: the whole sign-off of r19's layout, and trials of supply taps
==================================================================

Whole sign-off
--------------

``signoff run signoff/wolin_mxb.toml -j 6 --record`` ran the whole
configuration on r19's layout, as the CI run of commit 1c17b60 on a clean
checkout built it (its final netlist and DEF are byte for byte those of
r19), with the pending list of commit 106e693, from 19:03 UTC. The machine
had 15 cores and 47 GB; the CI runs and the trials below ran beside it with
their own output folders.

It ended at 23:08 UTC, after 4 h 5 min, with this verdict:

::

   SIGNOFF OPEN wolin_mxb (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but ir, which is open under its pending row with r19's
figures. The report's check lines, in the order that they reported:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  size         2 of 2 items passed, 45 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  structure    6 of 6 items passed, 123 s
   PASS  placement    4 of 4 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  grid         7 of 7 items passed, 342 s
   PASS  rtl          6 of 6 items passed, 447 s
   PASS  gatesim      22 of 22 items passed, 953 s
   PASS  mutants      2 of 2 items passed, 1351 s
   PASS  crossings    6 of 6 items passed, 1591 s
   PASS  power        4 of 4 items passed, 2438 s
   PASS  electrical   13 of 13 items passed, 2451 s
   PASS  parasitics   3 of 3 items passed, 2461 s
   PASS  macros       11 of 11 items passed, 2461 s
   PASS  slack        36 of 36 items passed, 2466 s
   PASS  corners      11 of 11 items passed, 2466 s
   PASS  drc          3 of 3 items passed, 2770 s
   OPEN  ir           0 of 2 items passed, 12912 s
   PASS  exceptions   3 of 3 items passed, 13042 s
   PASS  clocks       16 of 16 items passed, 13043 s
   PASS  constrained  19 of 19 items passed, 13043 s
   PASS  sdc          21 of 21 items passed, 13046 s
   PASS  lvs          7 of 7 items passed, 13390 s
   PASS  routing      5 of 5 items passed, 14654 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The same, by group:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, bench, coverage, structure, placement, equiv,
       grid, rtl
     - PASS (frozen, rebuilt and antenna N/A); equivalence with ``scan_en``
       held at 0 and the scan outputs left out
   * - gatesim
     - PASS, 22 of 22 (953 s)
   * - mutants
     - PASS, with the three survivors that the README lists (1,351 s)
   * - crossings
     - PASS, 16 crossings (1,591 s); mode shift was not searched, as the
       check states
   * - power
     - PASS, 243.5 mW on ``test=workload`` at TT in mode func, 100% of pins
       annotated
   * - electrical
     - PASS at every corner in both modes: worst slew 286.2 ps at
       ``hold142313/A`` (SS) against 320 ps, worst capacitance 9.27 fF
       against 23.04 fF, every port buffered
   * - parasitics, macros, corners
     - PASS
   * - slack
     - PASS, 36 of 36 (2,466 s): see the table below
   * - drc
     - PASS in the 306 of 1,530 windows that the deck ran on (2,770 s):
       no violation of the 258 rules judged; 310,488 markers of 16 rules
       that stock blocks break too are not judged
   * - ir
     - OPEN: 2.2397% on VDD (15.7 mV at ``clkbuf_2_3__f__07089_``) and
       2.9497% on VSS (20.6 mV at ``input38524``), as the pending row gives
       them (12,912 s)
   * - exceptions, clocks, constrained, sdc
     - PASS; ``xbar_rst_n`` and ``ring_rst_n`` are timed by set_max_delay
       alone, with no port budget
   * - lvs
     - PASS, 7 of 7: no short, no open of 251,722 nets, every port
       labelled (the GDS's metal and vias traced to the cells' pins; ASAP7
       has no LVS deck)
   * - routing
     - PASS, 5 of 5 (14,654 s): no open of 251,720 signal nets, no short,
       no rule violation, nothing above M7; 4.418 m of wire and 3,144,914
       vias
   * - goals
     - PASS: 2.611 reads per cycle
   * - levels, faults, record
     - N/A; record wrote the run's 14 figures to runs/signoff.csv

.. list-table:: Worst slack in the whole run (ps)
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
   * - shift, TT
     - +565.7
     - +22.0
   * - shift, FF
     - +637.9
     - +10.8

Output paths meet setup by 57.8 ps at SS (port 3's ready flag). The clocks
check found the port registers' skew within its bound at every corner in
both modes: 38.0 ps at SS, 33.1 ps at TT and 30.3 ps at FF for ``xbar_clk``
against 41.65 ps, over 8,998 port registers, and 0.4 to 0.6 ps for
``ring_clk`` over 34. The clock slew at TT was 40.1 ps at worst against
60 ps, and the tree reached all 34,326 clock pins in both modes. The port
audits of both modes started once the timing sessions had ended (about
19:44) and had ended by 22:50; routing ended last. runs/signoff.csv is
written by this run's ``--record`` and holds its main figures (setup
+0.001369 ns, hold +0.010809 ns, 243.46 mW); it replaces r16's.

Hand-off views
--------------

``make handoff`` on the same build wrote the views from r19's final
database in three sessions of 20, 19 and 11 s at 4 threads: the abstract
with 6,435 pins, the SS and fast-corner timing views (16.7 MB each), the
constraints of both modes, and copies of the netlist, SPEF and GDS. Each
timing view comes from a session that holds its own corner alone; the first
entry of the clock-to-output table of ``port_req_ready[3]`` reads 685.9 ps
at SS and 447.4 ps at the fast corner. The integration notes' checks of the
views against the flat block were made on r14's views and were not repeated.

Supply taps (trials t9 to t13, not taken)
-----------------------------------------

Cause
~~~~~

The worst points of r19's drop lie where strong cells draw their current
along the 0.018 um M1 and M2 rails, up to 5.4 um from the nearest via stack
of their rail: on VSS a row of input buffers under the channel pins on the
core's lower edge (20.6 mV at ``input38524``, about 60 uW within 3 um of
rail, between the VSS stacks at x = 352.0 and 362.8 um), and on VDD the
large clock buffers (15.7 mV beside ``clkbuf_2_3__f__07089_``; BUFx24 and
BUFx16f draw 36 to 63 uW each). Binned by 50 x 25 um, the drop along the
lower edge read 12 to 21 mV on VSS against 10 to 13 mV over most of the
core. A rail between two stacks a distance L apart, loaded with j amperes
per um at R ohms per um, drops j R L^2 / 8 at its middle; with the input
buffers' 14 uA per um and 28 ohm per um (M1 and M2 at 1.268 and
0.832 ohm a square in parallel) that is about 6 mV at L = 10.8 um.

Change
~~~~~~

``SUPPLY_TAPS = 1`` (flow/pdn_taps.tcl, commit 65a5e13) adds a VSS strap on
M6 along the core's lower edge, over the lowest rail, and before global
routing puts a short M5 strap of a rail's net, with the grid's via stacks,
on a free track at each point where the modelled drop along the rail
exceeds 1.5 mV, with each cell's power at SS from the flow's own power
report (data inputs at half activity). On r19's clock tree database, with
the default activity, the flow's power read the clock buffers within 10% of
the sign-off's, the input buffers at about a fifth of it, hence the half
activity on the data inputs, and other logic about 3.5 times higher, so the
taps are more than the sign-off's power would call for: on r19's layout the
same model with the sign-off's power placed 1,715.

The trials ran the files of commit 65a5e13 (t9 to t11) or 6449432 (t12,
t13) with ``SUPPLY_TAPS = 1`` and the other settings named below on make's
command line, from r19's synthesis netlist, at 8 threads but for t11 (4).

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - t9
     - t10
   * - Taps
     - none
     - 3,422
     - 3,399
   * - Placed setup WNS (ideal clocks)
     - -56.1 ps
     - -21.5 ps
     - as t9
   * - After the tree
     - -52.9 ps
     - -61.1 ps
     - as t9
   * - Global routing: edges over capacity, first and after repair
     - 577, 122 (WNS -41.8 ps)
     - 675, 167 (WNS -53.4 ps)
     - 769, 192 (WNS -49.0 ps)
   * - Detailed routing
     - 0 violations
     - 3 (VDD to VSS spacing on M5 between a tap's end and another strap)
     - 0 violations
   * - ECO stage, setup at SS
     - -2.0 to +7.0 ps
     - -44.0 to -1.6 ps
     - -21.8 to -8.5 ps (TNS -32.6 ps)
   * - Final, extracted: setup SS, FF
     - +7.1, +108.5 ps
     - -2.3, +127.4 ps
     - -8.6, +104.5 ps
   * - Final, extracted: hold SS, FF
     - +41.5, +20.1 ps
     - +41.1, +14.7 ps
     - +45.5, +18.9 ps
   * - Clock at SS: earliest, latest, skew, latest with derates
     - 386.5, 448.8, 62.4, 471.3 ps
     - 333.1, 404.1, 70.9, 424.3 ps
     - 323.8, 394.3, 70.5, 414.0 ps
   * - Area
     - 86,105 um2, 58%
     - 84,658 um2, 57%
     - 84,768 um2, 57%
   * - Sign-off ir: VDD, VSS
     - 2.24%, 2.95%
     - 1.77%, 1.77% at 239.08 mW
     - not run

t9 is the whole flow with ``SUPPLY_TAPS = 1`` at 8 threads from r19's
synthesis netlist. ``signoff run --only power,ir -j 2`` on it gave:

::

   PASS  power        4 of 4 items passed, 1158 s
   FAIL  ir           2 of 3 items passed, 1827 s
           fail pending/drop/*: nothing fails under the pending row wolin_mxb:ir:drop/*: remove the row

with drop/VDD at 1.7739% (12.4 mV at ``input39003``, 470.9, 2.4 um) and
drop/VSS at 1.7723% (12.4 mV at ``clkbuf_2_0__f__07092_``, 85.8, 52.9 um),
both within 2%; the check fails only on the pending row, which covers
nothing on that layout. Its 3 router violations came from taps whose ends
stood within the spacing of another strap: t9 ran the script in a form that
kept the clearance only beside a tap, not beyond its ends, and commit
65a5e13 holds the form with both. t10 ran that form, restarted from t9's
clock tree stage, and routed clean. Its drop was not measured; its taps
differ from t9's only where an end lay too close.

In t10 setup missed at SS by 8.6 ps at 5 endpoints, all input port paths:
``port_rsp_ready[2]`` and ``[4]`` into port 2's and port 4's freed tags and
outstanding count, and ``port_req_data[738]`` into port 5's ready register.
On the worst, port 2's register took its clock at 322.7 ps, 50.6 ps before
the register from which the input budget counts (373.3 ps in port 7's
output queue), through port 2's gated tree. t11 ran t10's ECO stage again
with ``ECO_ROUNDS = 4`` at 4 threads and ended at the same -8.5 ps: the
repairs reported that they could not mend these paths.

t12 restarted from t9's placement with ``INPUT_CLOCK_DELAY =
BUFx6f_ASAP7_75t_SL`` (commit 6449432): once the tree was built, 111
registers that input port paths reached with negative setup slack, on 45
clock nets, took their clock through one more buffer. The setup WNS before
the repairs moved from -91.4 to -79.6 ps, but after them it read -65.7 ps
(TNS -3.93 ns, against -61.1 ps and -2.01 ns in t9), and after global
routing's repairs -81.2 ps with 294 edges over capacity (t10: -49.0 ps,
192 edges). The run was stopped there.

t13 ran the route stage again on t9's clock tree database with
``TAP_DROP = 3.0``, which placed 1,522 taps. Global routing kept 382 edges
over capacity after its repairs (setup WNS -48.1 ps), over the flow's limit,
so the route stage stopped before detailed routing. The counts after global routing's repairs
(122 in r19, 167, 192 and 382 here) move with small changes, as in r13 to
r19, and did not fall with fewer taps.

The flow keeps ``SUPPLY_TAPS = 0`` and ``INPUT_CLOCK_DELAY`` empty.

Next: the taps, with the input registers' clock brought nearer the budgets'
reference in a way that costs the other paths less than t12 did, for
example a delay only on the registers whose paths still miss after the ECO
stage.
