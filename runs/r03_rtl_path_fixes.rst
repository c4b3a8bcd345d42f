r03: placement after the RTL path fixes
=======================================

The flow of commit 4ce3240 ran from a clean checkout at 4 threads, with the
RTL changes of 2ba1d39 that r02 called for. Timing is as in r02: SS, ideal
clocks, scan flops in, 5% OCV (10% on the macros), 25 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Cells after synthesis
     - 147,967
     - 149,968
   * - Registers
     - 34,013
     - 34,278
   * - Worst setup slack
     - -83.0 ps
     - -19.8 ps
   * - Total negative slack
     - -1.55 ns
     - -0.20 ns
   * - Failing endpoints
     - 69
     - 16
   * - Worst hold slack (ideal clocks)
     - +21 ps
     - +21 ps
   * - Utilization
     - 55%
     - 55%
   * - Placement run time
     - 95 s
     - 68 s

The late inputs now enter the ingress only through a last select, the
allocator precomputes its space counts and sends one-hot issues, the
channel ingress registers its head's lane as a one-hot, and each region
holds its own copy of the lane priority counter. The worst paths by unit
after the change:

::

   unit             slack  failing  worst endpoint
   u_allocator       10.8        0  u_allocator.space[21]$_SDFFE_PP1P_/D
   u_chpair3         46.3        0  u_chpair3...u_response.head_data[215]$_DFFE_PP_/D
   u_port1          -19.8        9  u_port1.u_ingress.tags_freed[0]$_SDFFE_PP0P_/D
   u_port2            4.6        0  u_port2.u_ingress.port_req_ready$_SDFF_PP0_/D
   u_port6           -8.5        7  u_port6.u_ingress.tags_freed[0]$_SDFFE_PP0P_/D

Every failing endpoint starts at ``port_rsp_ready`` (450 ps input delay)
and ends in the tag counter of the ingress, about 200 um of wire from the
pin with one gate after it. The worst slack is within the 5% of the period
(-42 ps) that the placement stage aims for; the rest is left to the clock
tree stage, where the ingress registers can be held near the north edge.

Not checked in this run: routing, clock tree, hold with a real tree, shift
mode timing.
