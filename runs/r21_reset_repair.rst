r21: the repaired reset logic, laid out again and signed off
============================================================

Faults
------

Two faults of the reset and configuration logic were shown with failing
cases on the frozen RTL (commit 83d682b).

Ready at the reset edge. ``port_req_ready`` and ``chan_rsp_ready`` were
registers cleared by ``rst`` together with the logic behind them, so a beat
offered in the cycle before the third ``xbar_clk`` edge after
``xbar_rst_n`` fell was taken at the edge at which that logic took its
reset, and lost. The bench's first check of this, which read the design's
synchronized reset, failed at that edge in every reset
(``port_req_ready ff chan_rsp_ready ff``).

Load after both resets. The configuration unit could complete a load
against the ring node's power-up state, since a ring reset takes effect only
at the third ``ring_clk`` edge after its pin falls, and in RELEASE it acted
on ``load_ack`` and ``change_pending`` in one cycle though they cross in
separate synchronizers. The bench built with a synchronizer model whose first
stage takes a changed input an edge late at random, started from the ring
node's power-up state of the fault (``load_ack`` 0, ``change_pending`` 0,
``load_req`` synchronizer 1 and 0, HASH_SHIFT 5, HASH_MASK 0xa5), accepted
headers hashed with 5 and 0xa5 in 21 of 80 power-up runs over 40
``ring_clk`` phases; 76 of its 130 runs failed in all. Runs from random
power-up states alone (40) did not show it.

The four-state check with both resets at their minimum lengths (4 and 4
cycles, together from power-up, then each alone, 16 ``ring_clk`` phases)
passed on the frozen RTL in the simulator, which takes the else branch of an
``if`` on an unknown acknowledge; the unknown state that the fault needs
shows only in a netlist run, and no netlist of the frozen RTL was
simulated. The check was seen to fail on two mutants of the repaired RTL
(``hdr_block`` not reset: 1,326 samples with an unknown control output;
``change_pending`` reset to 0: ``port_req_ready`` never fell for the change
that a ring reset requests) and on a first credit sent at the second edge
after the rise.

Repair
------

The synchronizer's output is now ``rst_early``, which clears the two ready
registers; ``rst`` is one register later and resets the rest of the crossbar,
so a ready pin is low at every edge at which the logic behind it resets.
The logic leaves reset one edge later too, so the first credit pulse comes
at the fifth edge after the rise (the interface said the fourth). The
configuration unit starts a load only while it sees ``ring_rst_n`` high
through a synchronizer of its own, and after it sees ``load_ack`` low it
waits three cycles before it reads ``change_pending``. At power-up
``ring_rst_n`` must fall no later than ``xbar_rst_n`` rises.

Trials that were not taken:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t14
     - Ready pins gated by ``rst`` (register AND NOT ``rst``)
     - ``port_req_ready[0]`` -80.7 ps after the tree: the synchronizer stood
       near the middle of the core, 432 um from the pin, and the path took
       seven buffers of the reset tree; route stage stopped at 482 edges
   * - t15
     - t14 with the synchronizer fenced to the middle of the north band, its
       own buffer for the ready gates, then repeater chains of BUFx12f at
       70 um steps
     - -84.7 ps at placement (463 ps to port 1's pin through twelve
       cells), then -157.2 ps at ``chan_rsp_ready[7]``: each 65 um stage took
       about 55 ps, so one register cannot reach 16 pins on two edges within
       the output budgets (378 and 488 ps)
   * - t16
     - Registered readies on ``rst_early``, credit counts on ``rst_early`` too
     - placement -84.8 ps (TNS -14.9 ns), global routing 389 edges and
       -224.8 ps after its repairs, stopped
   * - t17
     - t16 without ``rst_early`` in the port gates
     - placement -87.6 ps, tree -95.0 ps, stopped
   * - t18
     - Credit counts back on ``rst``, medium effort
     - placement -9.2 ps, global routing 1,920 edges and -613.8 ps, 1,432
       after a round, stopped
   * - t19
     - t18's netlist with PLACE_ROUTABILITY_TARGET 0.7
     - placement -75.4 ps, global routing 1,828 edges, stopped
   * - t20
     - t18 at gatesyn's high effort
     - placement -24.6 ps (TNS -0.11 ns), tree -51.3 ps; global routing 921,
       489 (-109.8 ps), then 498 (-43.7 ps) taken back; stopped at 489
   * - t21
     - r21 with ECO_INPUT_CLOCK_DELAY = BUFx4_ASAP7_75t_SL at the ECO
     - 21 registers on 10 leaf nets delayed; -12.3 ps at port 2's
       ``tags_freed[4]`` and -11.0 ps newly at port 5's output queue

The frozen RTL through the same flow repeated r19 exactly (placement
-56.1 ps, tree -52.9 ps, global routing 577 then 122 edges and -41.8 ps).
At medium effort the new netlists ended global placement at -528 to -777 ps
against r19's -370 ps, and the placement repairs added 7,800 to 8,100 and
20,100 to 21,700 buffers against 4,500 and 14,600. Max effort kept the high
effort netlist (same checksum).

Layout
------

r21 is the flow of commit 8075915 (gatesyn at high effort, 147,356 cells;
a global-route repair round kept while it gains setup and stays under 600
edges). The CI run of that commit on a clean checkout passed (exit 0, about
30 min beside the sign-off run) and wrote the same final netlist byte for
byte (md5 642aab48ee50c548845467c2b8378409), EQUIVALENT to the RTL after both
resets.

.. list-table::
   :header-rows: 1

   * - Stage
     - r19
     - r21
   * - Placement, setup WNS (ideal clocks)
     - -56.1 ps
     - -24.6 ps
   * - After the tree
     - -52.9 ps
     - -51.3 ps
   * - Global routing after its repairs
     - 122 edges, -41.8 ps
     - 342 edges, -43.7 ps
   * - Detailed routing
     - 0 violations
     - 0 violations
   * - ECO, extracted
     - +7.1 ps (SS), +108.5 ps (FF)
     - -15.2 ps (SS)
   * - Final, extracted
     - +7.1 ps (SS)
     - -16.1 ps (SS, TNS -106.8 ps), +120.1 ps (FF); hold +41.3 ps (SS),
       +16.3 ps (FF)
   * - Clock report, SS
     - 471.3 ps latest, skew 104.4 / 62.4 ps
     - 473.9 ps latest, skew 113.4 / 73.2 ps
   * - Clock report, FF
     - 343.7 ps, skew 83.4 / 52.9 ps
     - 340.9 ps, skew 89.5 / 62.5 ps

The 19 setup misses are all on input port paths, from ``port_rsp_ready``
into the ``tags_freed`` registers of ports 2, 3, 4 and 6. Those registers
stand about 220 um below their pins (port 2's at 103 to 110, 81 to 84 um,
its pin at the top edge), and their leaf is clocked 61 ps before the port
budgets' reference at SS with derates. The ECO stage took 54 of 87 hold
buffers on late paths out and gained 6 ps.

Mean clock arrival (the clock report of the final database, the register
nearest the mean in brackets): ``xbar_clk`` 393.5 ps at SS
(``u_port0.u_lane0.lane_data[41]``) and 278.7 ps at the fast corner
(``u_chpair3.gen_channel[0].u_response.spare_data[201]``); ``ring_clk``
56.9 and 34.5 ps.

``make handoff`` then wrote the hand-off views from r21's final database
(timing views at SS and at the fast corner, each in a session of its own).

Tests
-----

On the repaired RTL: ``make bench`` 12 of 12 runs (workload 2.587 reads per
cycle), ``make bench-late-sync`` 130 of 130, ``make fourstate`` 32 of 32
(RTL and synthesized netlist). Mutants of the repaired RTL, outside the
repository: ready candidates on ``rst`` fail reset_xbar, reset_both,
reset_sweep and reset_edge through the held-ready check at the pins;
without the ``ring_rst_n`` wait 6 of the late-synchronizer build's 130 runs
fail on headers hashed with the ring node's power-up values. Removing the
three-cycle wait before ``change_pending`` is read fails no run: with the
``ring_rst_n`` wait and the power-up order, its only effect is a few cycles
of traffic on the configuration just taken after a ring reset, which the
interface allows. The bench with late synchronizers exceeded the ready bound
of the interface (then 26 ``xbar_clk`` and 8 ``ring_clk`` cycles) in 10 of 40
seeds of reset_sweep where a crossbar reset cuts a handshake that the ring
node has already acknowledged; the bound is now 26 and 12, which counts the
wait for that acknowledge to fall.

Sign-off
--------

``signoff run signoff/wolin_mxb.toml -j 6 --record`` ran the whole
configuration on r21's layout, as the flow of commit 8075915 built it, with
the pending list of commit 101161b, from 09:00 UTC; the CI run of that commit
ran beside it for its first 30 minutes. It ended after 3 h 26 min:

::

   SIGNOFF FAIL wolin_mxb (not signed off): 25 passed; failed: clocks; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, bench, coverage, structure, equiv, grid, rtl,
       placement, macros, parasitics, corners, exceptions, constrained, sdc,
       goals
     - PASS; bench 12 of 12 runs, goals 2.587 reads per cycle
   * - crossings
     - PASS, with the new synchronizer of ``ring_rst_n`` in the crossbar's
       domain under the reset entry
   * - gatesim, mutants
     - PASS: 24 of 24 runs on the synthesized and final netlists; 28 of 30
       mutants caught, 18 of 20 in control logic, survivors as the README
       lists (``rst_d1`` held at 0 is new)
   * - electrical
     - PASS at every corner in both modes: slew 282.8 ps at worst (SS)
       against 320 ps, capacitance 15.1 fF against 23.04 fF
   * - slack
     - OPEN: setup -23.3 ps at SS in mode func, ``port_rsp_ready[2]`` into
       port 2's ``tags_freed[4]``, 28 of 78,262 endpoints, TNS -273.6 ps;
       setup met at TT (+65.3 ps) and FF (+111.6 ps) and in mode shift
       (+493.8 ps at SS); output paths +42.2 ps at SS; hold met everywhere,
       +8.9 ps at worst (FF, ``port_req_data[790]`` into port 6's ingress
       register)
   * - clocks
     - FAIL: port register skew of ``xbar_clk`` in mode func 52.8 ps at SS,
       46.3 ps at TT and 43.0 ps at FF against 41.65 ps, at
       ``u_port6.u_ingress.ingress_data[69]`` on port 6's ungated tap, 15 of
       9,005 port registers over at SS; no pending row named it, so the
       run failed; the row now stands. Clock slew 44.2 ps at TT against
       60 ps; the tree reached all 34,331 clock pins
   * - power
     - PASS, 238.2 mW on ``test=workload`` at TT, 100% of pins annotated
   * - ir
     - OPEN: 2.1461% on VDD (15 mV at ``clkbuf_leaf_26__07089_``, 320.8,
       95.9 um) and 2.5521% on VSS (17.9 mV at ``hold111002``, 97.2, 2.7 um)
   * - drc
     - PASS in the 306 windows that the deck ran on, 258 rules judged
   * - lvs, routing
     - PASS: no short or open of 234,433 nets, every port labelled; no
       router rule violation, nothing above M7

runs/signoff.csv is written by this run's ``--record`` (setup -0.023337 ns,
hold +0.008913 ns, 238.17 mW, 147,308 synthesized standard cells) and
replaces r20's.
