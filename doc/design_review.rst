Wolin-MXB design review
=======================

The plan was checked against concrete cases before design work began: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault
below was shown with a failing case, and the plan was fixed as stated. The
last column names the checks that cover the fix: bench runs by their
plusargs, RTL assertions by unit as in the Wolin-MXB specification, section
Assertions, run records by number, and the project's own checks. Every bench
run passes on commit ea3c9f5. A check that has not run yet is marked planned.

.. list-table:: Plan review
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A two-entry response output queue, filled by reads issued four cycles
       before the registered pop, caps a port at 0.5 beats per cycle and the
       block at 2.0 reads per cycle instead of 2.4.
     - High
     - Four-entry output queue. The drain issues only while free entries
       exceed reads in flight. With the read data register behind the
       macros removed, at most one read is in flight.
     - ``test=workload``, 2.611 reads per cycle at depth 2, and 2.597 and
       2.580 at depths 9 and 14 (r04). ``test=backpressure``, with
       ``port_rsp_ready`` held low and toggled every cycle under saturating
       reads. Output queue assertion against overflow.
   * - R2
     - A write that joins its VOQ only after its last data beat reaches the
       channel pins after 12 to 13 cycles, against a limit of 9.
     - High
     - A write links into its VOQ at its header. A data beat not yet in the
       buffer holds the write lock for a cycle.
     - ``test=latency``, which checks every beat of back-to-back writes from
       every port against 9 cycles (worst 8 on commit ea3c9f5). Murphi
       pipeline model (``make model``, run ``allocator``).
   * - R3
     - In an idle block a single read crosses into a pair region whose raw
       inputs are low and whose gate is closed, and its response reaches a
       closed port region. The beat is lost and the port stops.
     - High
     - Enables include registered terms for beats in flight towards a region,
       for tags outstanding and for response beats waiting for a port.
     - Top-level assertions of every region's enable against every entering
       beat, in every bench run. ``test=latency``, which sends single reads
       and writes into an idle block.
   * - R4
     - Eight response buses of 266 wires cross every vertical cut on M6, the
       only horizontal layer over the macros. Two bank rows give 1,462 tracks
       for 2,130 wires.
     - High
     - Response buses spread over all four bank rows (2,990 tracks, 71%),
       lane multiplexers at mid-height, wide M6 strap pitch over the columns,
       and a track-demand table kept from global route.
     - Global route without overflow, with the layer usage at the centre cut
       in its run record. Run r10: no edge short before repair and 1 after;
       1,119 wires on M6 across the macro band (37%), 811 on M4 across the
       south band (88%), and the detailed router left 2,355 violations
       beside the centre, where M6 over the lower three bank rows was about
       90% used. Run r12, with a fifth of M6 held back over the macro band:
       939 wires on M6 across the macro band (31%), 747 on M4 across the
       south band (82%), 80 edges over the capacity given and none short of
       the layers' tracks, and no router violation. Run r13: 926 wires on
       M6 across the macro band (31%), 743 on M4 across the south band
       (82%), 75 edges over the capacity given, none short of the layers'
       tracks, and no router violation. Run r14, with a denser M7 grid: 890
       wires on M6 across the macro band (30%), 751 on M4 across the south
       band (82%), 131 edges over the capacity given, none short of the
       layers' tracks, and no router violation. Run r15, with denser M6
       straps above and below the columns: 927 wires on M6 across the macro
       band (31%), 780 on M4 across the south band (86%), 229 edges over the
       capacity given, all with free tracks, and no router violation. Run
       r19, with short M5 straps at row ends: 935 wires on M6 across the
       macro band (31%), 738 on M4 across the south band (81%), 122 edges
       over the capacity given, and no router violation. Not
       met: no overflow against the capacity given (signoff/pending,
       ``layout:overflow``).
   * - R5
     - With synchronous reset, a region whose busy flops power up at 0 keeps
       its gate closed through reset and is never reset. A credit counter that
       starts at 12 then reaches 27 against an allowance of 15, and control
       outputs stay unknown.
     - High
     - The synchronized reset holds every gate open during reset and for the
       cycle after.
     - Four-state runs of the RTL and the synthesized netlist (``make
       fourstate``, in CI), with both resets at their minimum lengths,
       together from power-up and then each alone, at 16 ``ring_clk``
       phases. ``test=reset_both``, from a random start state with both
       resets at minimum length. ``test=reset_xbar``, with resets of 4
       cycles in traffic.
   * - R6
     - A hash change requested while a write is part-way in drops
       ``port_req_ready`` on every port. The write's data beats cannot enter,
       its tag is never freed and the change never applies.
     - High
     - A pending change refuses only new headers, and applies once no write
       is part-way in and every tag is free.
     - ``test=ring``, with a change that arrives while a write is part way
       into the ingress, changes with and without traffic, and a held
       response that keeps a change pending.
   * - R7
     - At depth 2 a write locked for four cycles sends its third beat into a
       full queue while credits are out. Requiring five free entries instead
       means no write is ever granted at depths 2 to 4.
     - High
     - A space count per channel of depth plus credits received less beats
       sent, with each beat sent at a space of one. The write grant rule is
       changed again by case 1 below.
     - ``test=backpressure``, with credits withheld while writes are part
       way through a channel, at depths 2, 9 and 14 (r04). Channel request
       queue assertion against a write when full, allocator assertion
       against an issue without space. Murphi pipeline model, runs ``allocator`` and ``allocator-depth1``.
   * - R8
     - The credit and ring links have no ready. A credit pulse or ring byte
       in the cycles while the reset synchronizer still holds the logic in
       reset is lost, and the allowance falls from 15 to 13 for good.
     - High
     - The first credit pulse comes no sooner than the fifth edge of
       ``xbar_clk`` after ``xbar_rst_n`` rises, and the first ring byte no
       sooner than the fourth edge of ``ring_clk`` after ``ring_rst_n``
       rises.
     - Every bench run, whose channel controllers send the first credit
       pulse at exactly the fifth edge and whose ring master sends the first
       byte at exactly the fourth edge. ``test=reset_xbar`` probes the credits after each
       reset, and ``test=reset_ring`` reads a register at the first allowed
       edge.
   * - R9
     - After a crossbar reset alone the applied configuration returns to its
       default while the ring registers keep the programmed mask. Traffic goes
       to the wrong channels and a register read disagrees with it.
     - Medium
     - After its reset the crossbar loads the configuration from the ring
       registers before raising ``port_req_ready``. A ring reset alone applies
       the defaults as a normal change.
     - ``test=reset_xbar``, with a non-default hash and once after
       ``HASH_SHIFT`` and ``HASH_MASK`` were written without a change
       request. ``test=reset_ring`` and ``test=reset_sweep``, with ring
       resets in traffic and during the load.
   * - R10
     - ``port_req_valid`` at 450 ps cannot reach a port gate in time. With the
       gate's own delay and 5% OCV about 159 ps are left for the wire and the
       OR, against the 200 ps assumed.
     - Medium
     - The port ingress register is ungated, and the port enable comes from
       flops.
     - Gated share by the project's target check
       (``scripts/check_targets.py``), 95.4% against at least 85% on a
       placement of the RTL before commit 2ba1d39, and 95.2% on the placements
       of r12 to r15 and r19. Gate enable slack at both corners in the clock
       report on r19's final database: setup 68.9 to 141.0 ps and hold 266.6
       to 494.5 ps at SS, setup 352.8 to 411.8 ps and hold 166.5 to 277.9 ps
       at FF (r15: 34.2 to 129.5 and 202.4 to 461.1 ps at SS; r14: 11.7 to 110.1 and 248.0 to 487.4 ps at SS; r13: 60.3 to
       121.1 and 276.5 to 538.1 ps). The gates' checks in the whole sign-off
       runs of r06 and r20 (r19's layout).
   * - R11
     - With 5% OCV on about 200 ps of unshared tree, a 40 ps skew target
       becomes 60 ps, and the tap delay was taken as 60 ps instead of 66 to
       80 ps.
     - Medium
     - Skew target of 30 ps without derate. Tap delay from the trunk rate,
       325 ps of insertion in all.
     - Per-region clock report (``scripts/clock_report.tcl``) at both
       corners on r19's final database: insertion 471.3 ps at SS and
       343.7 ps at FF, skew 104.4 and 83.4 ps with derates, 62.4 and
       52.9 ps without (r15: 411.8 and 298.8 ps, 85.3 and 69.0 ps, 49.9 and
       43.2 ps; r14: 433.3 and 312.3 ps, 93.9 and 76.5 ps, 56.4 and
       49.4 ps; r13: 447.9 and 318.1 ps, 75.7 and 75.6 ps, 46.8 and
       49.0 ps; r12: 456.9 and 311.1 ps, 98.6 and 71.6 ps, 58.5 and
       45.1 ps; r10: 526.3 and 366.1 ps, 101.0 and 79.3 ps, 59.7 and
       50.7 ps). Not met: the 380 ps limit at SS, the 60 ps limit and
       the 30 ps target (signoff/pending, keys clock:insertion:slow,
       clock:skew:slow and clock:skew:fast). The sign-off's clocks check on
       r19's layout (r20) passed: port register skew 38.0 ps at SS, 33.1 ps
       at TT and 30.3 ps at FF against 41.65 ps, clock slew 40.1 ps at TT
       against 60 ps.
   * - R12
     - A 187 um macro band is shorter than a 187.2 um column, and abutted
       columns leave no room for the keep-outs that the floorplan check holds.
     - Medium
     - Macro band of 191.2 um with 2 um round each column; 191.92 um since
       r12, whose banks stand 0.24 um apart (specification, section
       Floorplan). The logic channel
       and the core follow from the cell area, now 54.76 um and
       501.07 x 294.84 um (r02).
     - Floorplan check (``scripts/check_floorplan.py``) of utilization,
       macros, keep-outs, pins, chains and layers on the placed design, in
       CI. It fails on its bad input in each of its six parts.

Points noted without a failing case:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Point
     - Outcome
   * - The block centre lies on the macro columns.
     - The clock branch point moved into the middle band.
   * - ``scan_clk`` and ``ring_clk`` must be asynchronous in the ``shift``
       constraints.
     - Added to the plan.
   * - A hash change waits for every port's responses, so one slow L2 slice
       stalls every port.
     - Accepted, and stated in the Wolin-MXB interface.
   * - The macros' Liberty is typical only.
     - Their hold figures at the fast corner are estimates.
   * - The static IR drop was not computed, since the plan gives no grid
       resistance.
     - Left to the IR analysis of the routed block.

A second check of the plan found three more cases, each of which held for the
plan as it then stood.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At depth 9 ports 0 to 6 keep reads queued for channel 3 while the
       head of port 7's VOQ 3 is a write. Each returned credit raises the
       space count to one and the next match gives it to a read, so a write
       that needs a space of five never enters the match. Port 7 stops once
       its tags or buffer entries run out.
     - High
     - A write is granted at a space of one, like a read. Each of its data
       beats waits for a space of one while the write holds its channel.
     - ``test=hotspot``, in which ports 0 to 6 saturate channel 3 with reads
       while port 7 writes to it, at depths 2, 9 and 14 (r04). Murphi
       pipeline model (``make model``, run ``allocator``).
   * - 2
     - The last credit pulse of an idle channel is registered in the pair
       region, and the gate closes with the register still high. The ungated
       allocator counts it in every cycle, sends more beats than the queue
       holds, and beats and their tags are lost. A bypassed beat's
       ``chan_req_valid`` can stick the same way.
     - High
     - Each pair enable includes its registered credit pulses and its output
       valid registers, so the gate stays open until they clear.
     - Top-level assertion that each space count equals the depth plus the
       credits seen at the pins less the beats issued, which failed in all
       eleven bench runs with the credit pulse term taken out of the pair
       enable (commit b6a4787). Top-level assertion that a registered credit
       pulse or output valid finds its pair enable high. ``test=latency``,
       which leaves every channel idle after its last credit.
   * - 3
     - The clock arrival that the port delays refer to was not defined. If
       integration aligns the neighbours' registers with the clock pin, each
       block passes its own sign-off, but paths leaving the block lose about
       325 ps of setup and inputs with zero minimum delay lose as much hold
       margin at SS.
     - High
     - Port delays count from the mean clock arrival at the block's port
       registers. Integration balances the neighbours to it within 30 ps at
       each corner.
     - Wolin-MXB integration notes, section Clock arrival. Both modes'
       constraints count the port delays from the mean arrival. Sign-off
       port budgets at both corners (planned, not yet run).
