Wolin-MXB integration notes
===========================

Wolin-MXB is placed between the GPU's crossbar channel and the pseudo-channel
controllers of one quarter of an HBM3 stack. Its north edge faces the L2 slices
across the crossbar channel, and its south edge abuts the controllers. The core
is 501.07 x 294.84 um (1.70:1) with the long edges north and south, sized from
the placed cell area recorded in r02, in a die of 505.39 x 299.16 um. The
outline is frozen with the RTL at commit b6a4787 (Wolin-MXB specification,
section RTL freeze). The GPU carries 24 instances
of the block.

Pins
----

Port ``p`` and channel ``c`` are numbered from 0 at the west. The strip of
port or channel ``n`` spans ``62.63n`` to ``62.63(n+1)`` um from the west edge
of the core, and its pins stand on M5, spread evenly over the strip with
0.5 um kept clear at each end.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Pins
     - Edge
     - Position
   * - ``port_req_*`` and ``port_rsp_*`` of port ``p``
     - North
     - Within the strip of port ``p``
   * - ``chan_req_*`` and ``chan_rsp_*`` of channel ``c``
     - South
     - Within the strip of channel ``c``
   * - ``xbar_clk``
     - West
     - 2 um from the southwest corner
   * - ``xbar_rst_n``
     - West
     - Beside ``xbar_clk``, at the south end
   * - ``ring_*``, ``scan_ring_*``, ``scan_en``
     - West
     - Facing the ring node at the west end of the middle band
   * - ``scan_in``, ``scan_out``
     - West
     - Spread over the edge, one pair of pins per chain

The order of pins within a strip is that of the hand-off LEF. About 400 pins
stand in each port strip and in each channel strip, so the neighbours' buses
should be ordered and spaced to match them.

Clocks
------

``xbar_clk`` comes from the fabric clock spine, which ends at the PHY corner,
and enters at the southwest pin. In shift mode the same pin carries the
100 MHz scan clock. ``ring_clk`` comes from the configuration controller at
250 MHz and is asynchronous to ``xbar_clk``. The block builds its own
``xbar_clk`` trunk and regional gates behind the pin, as described in the
Wolin-MXB specification, section Clocking.

Clock arrival
~~~~~~~~~~~~~

The input and output delays below are counted from the mean arrival of their
clock at the block's own port registers, not from the clock pin. Chip
integration must balance the clocks of the neighbouring registers (the L2
slices, the controllers and the ring neighbours) to that arrival, within the
tolerance below, at each corner. The tolerance matches the 30 ps skew target
of the block's own registers.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Corner
     - Mean ``xbar_clk`` arrival at the port registers, from the pin
     - Tolerance
   * - SS, 0.63 V, 100 C
     - Not yet measured (about 342 ps without derate by the estimate in
       the Wolin-MXB specification, section Clock tree)
     - +/- 30 ps
   * - Fast corner
     - Not yet measured
     - +/- 30 ps

The ``ring_clk`` arrival at the ring node's port registers is reported the same
way, with the same tolerance, and is not yet measured. The figures come from
the block's per-region clock report once the clock tree is built, and are then
entered here.

A neighbour register clocked away from the arrival within the tolerance takes
the difference out of its own share of the path. A late launching register
shortens its share of the input delay, and an early capturing register its
share of the output delay. The block's minimum port delays are zero, so an
early launching or a late capturing neighbour must cover the difference with
its own minimum path delay for hold. The Wolin-MXB specification, section
Port timing reference, shows what is lost if the neighbours are aligned with
the clock pin instead.

Port timing
-----------

=========================================  =================  ==================  ==================
Ports                                      Clock              Input delay, max    Output delay, max
=========================================  =================  ==================  ==================
``port_*``                                 ``xbar_clk``       450 ps              430 ps
``chan_*``                                 ``xbar_clk``       300 ps              320 ps
``ring_in_*``, ``ring_out_*``              ``ring_clk``       1.8 ns              1.8 ns
Scan ports, and every port in shift mode   Clock of the mode  30% of the period   30% of the period
=========================================  =================  ==================  ==================

Minimum delays are zero. Every input is timed as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 5 fF. ``xbar_rst_n`` and
``ring_rst_n`` are asynchronous and are synchronized inside the block.

Resets and first transfers
--------------------------

``xbar_rst_n`` is shared with the attached L2 slices and controllers, and must
be held low for at least 4 ``xbar_clk`` cycles. ``ring_rst_n`` must be held
low for at least 4 ``ring_clk`` cycles. The derivation is in the Wolin-MXB
specification, section Resets.

The credit and ring links have no ready, so the block cannot refuse a transfer
that comes while its synchronized reset is still high. After ``xbar_rst_n``
rises, each controller returns its whole allowance (at most 15) as credit
pulses, and its first pulse must come no sooner than the fourth rising edge of
``xbar_clk``. After ``ring_rst_n`` rises, the ring master must send its first
byte no sooner than the fourth rising edge of ``ring_clk``, and that byte
starts a frame. The synchronized reset ends at the second edge, or at the
third when the first samples the pin as it rises, so the fourth leaves a cycle
to spare. Earlier pulses or bytes may be lost.

After its reset the block loads its configuration from the ring registers
before it raises ``port_req_ready``, and it waits for this while the ring is in
reset. The two resets therefore need no particular order of release.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``. Its grid uses M1 and
M2 rails, M5 and M6 straps and M7 to M9 straps on top. The chip feeds each rail
at bump points on a 50 um array over the block, which is the source model of
the block's IR analysis. The block is held to a static drop of 2% per rail
from those points. Drop in the chip's grid above them adds to it and is
counted at chip level. The 48 macros draw an estimated 65.6 mW at full rate.
On the bench's sustained workload the block draws 238.6 mW at TT, with the
macros at that estimate (sign-off of r14's layout), and its own static drop is
7.2% on VDD and 9.7% on VSS, over the 2% that it is held to.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Clock
     - Use
   * - ``scan_en``
     -
     - Low in mission mode. High in shift mode, where it opens every regional
       clock gate through its test enable.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``xbar_clk``
     - 16 chains of the crossbar flops, shifted at 100 MHz
   * - ``scan_ring_in``, ``scan_ring_out``
     - ``ring_clk``
     - One chain of the ring node's flops, shifted at 250 MHz

No chain mixes clocks, so the chains need no lockup latches. Synchronizer
flops are not scanned. Two modes are signed off: ``func`` with ``scan_en``
low, and ``shift`` with ``scan_en`` high. A capture pulse is not a signed-off
mode. The chains are stitched by location after placement, so their lengths
follow the netlist. The lengths found on an earlier placement are given in
the Wolin-MXB specification, section Clocking, and those of the final netlist
are entered here once it is frozen.

Hand-off views
--------------

Every view is built by the repository's Makefile from its own checkout.

===============  ===================================================================
View             Content
===============  ===================================================================
Routed database  The placed and routed block
GDS              Layout with the macros merged
LEF              Abstract with pins, obstructions and supply pins
Liberty          Timing model of the block at the sign-off corners
Netlist          Scan-inserted gate-level netlist
SPEF             Extracted parasitics
SDC              Constraints for ``func`` and ``shift``
Clock report     Insertion delay, skew and enable slack of every region at both
                 corners, and the mean arrival of each clock at the port registers
===============  ===================================================================

None of these views has been built yet. Figures that rest on the macros'
typical-only Liberty are estimates.
