r02: first placement at depth 2
===============================

The flow of commit 14f95ce (synthesis, floorplan, scan swap, placement) ran
from a clean checkout at 4 threads, as continuous integration runs it. The
placed design was timed at SS with ideal clocks, the scan flops swapped in,
5% OCV (10% on the macros) and 25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 147,967 (34,013 registers)
   * - Core
     - 501.07 x 294.84 um (1.70:1)
   * - Utilization
     - 55%
   * - Worst setup slack
     - -83.0 ps
   * - Total negative slack
     - -1.55 ns
   * - Worst hold slack (ideal clocks)
     - +21 ps
   * - Placement run time
     - 95 s

The core is larger than the plan's 460 x 271 um, which the depth 2 netlist
filled to 66% in a trial placement. It is sized in the floorplan script from
the placed cell area (29,150 um2) at 56%, and the bands keep the plan's
macro band of 191.2 um.

Every failing endpoint was in a port region's ingress or in channel pair 0,
and all start at a port whose input delay is 450 ps:

::

   Startpoint: port_req_valid[1] (input port clocked by xbar_clk)
   Endpoint: u_port1.u_ingress.port_req_ready$_SDFF_PP0_
                                -83.0   slack (VIOLATED)
   Startpoint: port_req_data[748] (input port clocked by xbar_clk)
   Endpoint: u_port5.u_ingress.ingress_data[108]$_DFF_P_
                                -64.3   slack (VIOLATED)

The ready path had about six levels of logic after the late valid and the
header's write bit. The paths into the ingress data register have no logic
at all: the registers were placed up to 240 um from their pins, pulled south
by the transport stage. The RTL fixes of r03 take the late inputs into a last
select. Regions that hold the ingress registers in the north band were tried
on a scratch copy and made the worst slack -163 ps, so they were dropped.

Not checked in this run: routing, clock tree, hold with a real tree, shift
mode timing.
