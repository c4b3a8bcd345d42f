Wolin-MXB design review
=======================

The plan was checked against concrete cases before design work began: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault
below was shown with a failing case, and the plan was fixed as stated. The
last column names the check that covers the fix, with a bench run named by
its plusargs where it exists. A check that does not exist yet is marked
planned.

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
       exceed reads in flight.
     - ``test=workload``, figure ``bench_reads_per_cycle`` (not yet
       measured). A run with ``port_rsp_ready`` toggling every cycle that
       loses no beat (planned).
   * - R2
     - A write that joins its VOQ only after its last data beat reaches the
       channel pins after 12 to 13 cycles, against a limit of 9.
     - High
     - A write links into its VOQ at its header. A data beat not yet in the
       buffer holds the write lock for a cycle.
     - Latency assertion on every beat of a write (planned). Murphi pipeline
       model (planned).
   * - R3
     - In an idle block a single read crosses into a pair region whose raw
       inputs are low and whose gate is closed, and its response reaches a
       closed port region. The beat is lost and the port stops.
     - High
     - Enables include registered terms for beats in flight towards a region,
       for tags outstanding and for response beats waiting for a port.
     - Assertion of every region's enable against every entering beat, and an
       idle-then-single-read run (both planned).
   * - R4
     - Eight response buses of 266 wires cross every vertical cut on M6, the
       only horizontal layer over the macros. Two bank rows give 1,462 tracks
       for 2,130 wires.
     - High
     - Response buses spread over all four bank rows (2,990 tracks, 71%),
       lane multiplexers at mid-height, wide M6 strap pitch over the columns,
       and a track-demand table kept from global route.
     - Global route without overflow, with the layer usage at the centre cut
       in its run record (planned).
   * - R5
     - With synchronous reset, a region whose busy flops power up at 0 keeps
       its gate closed through reset and is never reset. A credit counter that
       starts at 12 then reaches 27 against an allowance of 15, and control
       outputs stay unknown.
     - High
     - The synchronized reset holds every gate open during reset and for the
       cycle after.
     - Four-state simulation after reset on the RTL and the synthesized
       netlist, and a reset from a random start state (both planned).
   * - R6
     - A hash change requested while a write is part-way in drops
       ``port_req_ready`` on every port. The write's data beats cannot enter,
       its tag is never freed and the change never applies.
     - High
     - A pending change refuses only new headers, and applies once no write
       is part-way in and every tag is free.
     - A hash change while writes are in flight (planned).
   * - R7
     - At depth 2 a write locked for four cycles sends its third beat into a
       full queue while credits are out. Requiring five free entries instead
       means no write is ever granted at depths 2 to 4.
     - High
     - A space count per channel of depth plus credits received less beats
       sent, with each beat sent at a space of one. The write grant rule is
       changed again by case 1 below.
     - Murphi pipeline model (planned). A run at depth 2 with credits
       withheld in mid-write (planned).
   * - R8
     - The credit and ring links have no ready. A credit pulse or ring byte
       in the cycles while the reset synchronizer still holds the logic in
       reset is lost, and the allowance falls from 15 to 13 for good.
     - High
     - The first credit pulse and the first ring byte come no sooner than the
       fourth edge of their clock after their reset rises.
     - A run that sends both at exactly the earliest allowed edge (planned).
   * - R9
     - After a crossbar reset alone the applied configuration returns to its
       default while the ring registers keep the programmed mask. Traffic goes
       to the wrong channels and a register read disagrees with it.
     - Medium
     - After its reset the crossbar loads the configuration from the ring
       registers before raising ``port_req_ready``. A ring reset alone applies
       the defaults as a normal change.
     - Each reset alone with a non-default configuration (planned).
   * - R10
     - ``port_req_valid`` at 450 ps cannot reach a port gate in time. With the
       gate's own delay and 5% OCV about 159 ps are left for the wire and the
       OR, against the 200 ps assumed.
     - Medium
     - The port ingress register is ungated, and the port enable comes from
       flops.
     - Gating setup slack at both corners in sign-off, and a gated share of
       at least 85% (planned).
   * - R11
     - With 5% OCV on about 200 ps of unshared tree, a 40 ps skew target
       becomes 60 ps, and the tap delay was taken as 60 ps instead of 66 to
       80 ps.
     - Medium
     - Skew target of 30 ps without derate. Tap delay from the trunk rate,
       325 ps of insertion in all.
     - Per-region clock report at both corners (planned).
   * - R12
     - A 187 um macro band is shorter than a 187.2 um column, and abutted
       columns leave no room for the keep-outs that the floorplan check holds.
     - Medium
     - Macro band of 191.2 um with 2 um round each column, logic channel of
       44.5 um, core of about 460 x 271 um.
     - Floorplan check of keep-outs and orientation, seen to fail once on a
       bad input (planned).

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
     - A run with one saturated channel and a write from one port, and the
       Murphi pipeline model (both planned).
   * - 2
     - The last credit pulse of an idle channel is registered in the pair
       region, and the gate closes with the register still high. The ungated
       allocator counts it in every cycle, sends more beats than the queue
       holds, and beats and their tags are lost. A bypassed beat's
       ``chan_req_valid`` can stick the same way.
     - High
     - Each pair enable includes its registered credit pulses and its output
       valid registers, so the gate stays open until they clear.
     - Assertion that each space count equals depth plus credits received
       less beats sent, and an idle-after-last-credit run (both planned).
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
       port budgets at both corners (planned).
