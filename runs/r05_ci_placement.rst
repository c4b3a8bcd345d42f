r05: continuous integration run after the spec update
=====================================================

``bash .ci/run`` ran on a clean clone of commit c0b0a17 with an empty HOME,
as continuous integration runs it, in 17 minutes 35 seconds at 4 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Function checks (lock, design, bench, mutants, coverage)
     - SIGNOFF PARTIAL, all five pass; bench_reads_per_cycle 2.611; mutants 29 of 30 and 18 of 20 in control logic; lines and branches 100%
   * - Synthesis
     - 149,968 cells, 34,278 registers
   * - Placement (SS, ideal clocks, scan flops)
     - worst setup slack -19.8 ps, TNS -0.20 ns, worst hold +20.9 ps
   * - Early sign-off on the placed DEF
     - SIGNOFF PARTIAL; lock, placement, exceptions, constrained and sdc pass
   * - Floorplan and scan check
     - 6 of 6 pass (utilization 54.8%, 48 macros, keep-outs, 6,433 pins, 16 + 1 chains of 56 to 2,139 flops, signals on M2 to M7); fails all six on its bad input
   * - Target check
     - 95.2% of xbar_clk flops gated, SLVT 0.1% of cells, utilization 54.8%; fails all three on its bad input
   * - Scan shift simulation
     - 17 chains, all 34,268 scan flops, 29,946 shift cycles, pass; fails on the swapped-chain input
   * - Equivalence of the placed netlist with the RTL
     - EQUIVALENT, scan_en held at 0, 48 macros compared at their pins
   * - Four-state runs of the RTL and the synthesized netlist
     - FOURSTATE PASS on both

The placed figures equal those of r03, since the flow repeats exactly at a
fixed thread count. Not run: clock tree, routing, GDS, the whole sign-off,
shift mode timing, IR drop and power.
