Wolin-MXB integration notes
===========================

Wolin-MXB is placed between the GPU's crossbar channel and the pseudo-channel
controllers of one quarter of an HBM3 stack. Its north edge faces the L2 slices
across the crossbar channel, and its south edge abuts the controllers. The core
is 501.07 x 294.84 um (1.70:1) with the long edges north and south, sized from
the placed cell area recorded in r02, in a die of 505.39 x 299.16 um. The
outline is frozen with the RTL at commit 44904f5 (Wolin-MXB specification,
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
clock at the block's registers, not from the clock pin. Each register counts
midway between its early and late arrival, and the constraints take the
register nearest the mean as the reference. Chip integration must balance the
clocks of the neighbouring registers (the L2 slices, the controllers and the
ring neighbours) to that arrival, within the tolerance below, at each corner.
The tolerance matches the 30 ps skew target of the block's own registers.

.. list-table:: Mean clock arrival from the pin, with the reference register (clock report of the final database of r24)
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - ``xbar_clk``
     - ``ring_clk``
   * - SS, 0.63 V, 100 C
     - 378.8 ps, ``u_port6.u_lane1.lane_data[133]``
     - 71.9 ps, ``u_ring.applied_mask[4]``
   * - Fast corner
     - 268.8 ps, ``u_port0.u_lane1.lane_data[12]``
     - 44.6 ps, ``u_ring.applied_mask[3]``

The tolerance is +/- 30 ps at each corner. ``make clock-report`` prints these
figures for the layout at hand.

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
pulses, and its first pulse must come no sooner than the fifth rising edge of
``xbar_clk``. After ``ring_rst_n`` rises, the ring master must send its first
byte no sooner than the fourth rising edge of ``ring_clk``, and that byte
starts a frame. The crossbar's logic leaves its reset at the third edge, or at
the fourth when the first samples the pin as it rises, and the ring node at the
second or the third, so the fifth and the fourth leave a cycle to spare.
Earlier pulses or bytes may be lost.

After its reset the block loads its configuration from the ring registers
before it raises ``port_req_ready``. It starts no load while ``ring_rst_n`` is
low, and waits while the ring is in reset. The ring node holds no defined state
from power-up until its first reset, so at power-up ``ring_rst_n`` must fall no
later than ``xbar_rst_n`` rises. After that the two resets may be asserted and
released in any order, alone or together.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``. Its grid uses M1 and M2
rails, M5 and M6 straps and M7 to M9 straps on top. The chip feeds each rail at
bumps on a 50 um array over the block, the VDD array from (25, 25) um and the
VSS array 25 um further in both directions. Each bump lands on a 16 um square
pad, centred on the nearest M9 strap of its rail, which joins the M9 straps of
that rail under it (three, or two along the east edge). This is the source
model of the block's IR analysis, with points 4 um apart along each of those
straps inside the pad. The block is held to a static drop of 2% per rail from
the pads. Drop in the chip's grid above them adds to it and is counted at chip
level. The 48 macros draw an estimated 65.6 mW at full rate. On the bench's
sustained workload the block draws 238.2 mW at TT, with the macros at that
estimate, and its own static drop is 2.15% on VDD and 2.55% on VSS (sign-off of
r21's layout), over the 2% that it is held to.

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

``make handoff`` writes the views that chip integration takes into
``build/handoff``, from the final database, its SPEF and its GDS. It runs three
sessions of the router's timer on ``flow/handoff.tcl``, one for each corner's
timing view and one for the abstract and the constraints, and copies the
rest. The target is not part of continuous integration. The figures below
come from the hand-off run of commit 7d98ccb on r14's final database, in which
the three sessions took 29, 30 and 22 s at 2 threads, in at most 2.6 GB of
memory.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - File
     - Size
     - Content
     - Made by
   * - ``wolin_mxb.lef``
     - 1.1 MB
     - Abstract of the 505.39 x 299.16 um die with its 6,435 pins. The 6,433
       signal pins stand on the die outline on the layers of the final DEF,
       M5 in the north and south strips, M4 for 56 pins on the west edge and
       M6 for ``xbar_clk``. ``VDD`` and ``VSS`` are 77 M9 straps each. Every
       layer from M1 to M9, and the threshold voltage layers, is obstructed
       over the whole die, so the top reaches the block only at its pins.
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``wolin_mxb_SS.lib``, ``wolin_mxb_FF.lib``
     - 16.7 MB, 16.9 MB
     - Timing view of mode ``func`` at SS and at the fast corner
     - ``write_timing_model``, one session a corner
   * - ``wolin_mxb.v``
     - 43.9 MB
     - Final netlist, without the fill and decoupling cells
     - Copy of the final stage's netlist
   * - ``wolin_mxb.spef``
     - 646.8 MB
     - Extracted parasitics of the final database
     - Copy of the final stage's SPEF
   * - ``wolin_mxb_func.sdc``, ``wolin_mxb_shift.sdc``
     - 2.5 MB each
     - Constraints of each mode with every port budget's reference register
       written out
     - ``write_sdc``, both corners loaded
   * - ``wolin_mxb.gds``
     - 416.7 MB
     - Layout with the cells and macros merged
     - Copy of the final GDS

The per-region clock report is not among these files and comes from
``make clock-report``.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session that holds its own corner alone.
Written with both corners loaded in a trial on the same database, the fast
view took the slow corner's minimum periods (832.3 ps for ``xbar_clk`` and
753.8 ps for ``ring_clk``) and slow setup values at some inputs, while its
clock-to-output times were right.

The views are written from ``constraints/func.sdc`` without its
``set_driving_cell`` line, which the session turns into a command that does
nothing. A model writer may count the clock port's driver into every arc.
With this router, an SS view written with the drivers was the same as the one
without them, table for table. The views' times match the flat block timed
without derates, so the on-chip variation derates and the macros' extra 10%
are left to the top.

Each view has all 6,433 signal pins, 3,231 inputs and 3,202 outputs, with
``xbar_clk`` and ``ring_clk`` as clock pins. Every input other than the
clocks has a setup arc, except ``scan_en``, which mode ``func`` holds low,
and a hold arc, except ``scan_en`` and the two resets, whose hold the
constraints do not check. Every output has a clock-to-output arc, and there
is no arc from an input to an output. The views leave out the exceptions
with ``-to``, which in mode ``func`` are the bounds between ``xbar_clk`` and
``ring_clk``. The area that the views state is that of the cells,
83,312.9 um2, not that of the die.

The figures were read from the views in the router's timer, with the clock
propagated and zero latency at the pin, a 0 ps slew at the clock pin and
5 fF on the output. The flat block is the final database at the same corner,
on its SPEF, with the two clocks, ``scan_en`` held low and no derates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - SS
     - Fast corner
   * - Clock-to-output of ``port_req_ready[0]``, rise and fall
     - 613.9 and 610.9 ps (flat block 613.2 and 610.6)
     - 402.8 and 405.9 ps (flat block 402.4 and 405.5)
   * - Shortest clock-to-output of ``port_req_ready[0]``
     - 592.9 ps (flat block 593.4)
     - 391.7 ps (flat block 391.7)
   * - Setup of ``port_req_valid[0]`` to ``xbar_clk``
     - -37.8 ps (flat block -70.5)
     - -86.9 ps (flat block -107.9)
   * - Hold of ``port_req_valid[0]`` to ``xbar_clk``
     - 212.9 ps (flat block 183.5)
     - 185.5 ps (flat block 165.7)
   * - ``xbar_clk`` tree, earliest and latest sink
     - 334.8 and 402.3 ps
     - 234.8 and 292.7 ps
   * - Minimum period of ``xbar_clk`` and ``ring_clk``
     - 832.3 and 753.8 ps
     - 716.2 and 414.1 ps

The clock-to-output times agree with the flat block within 0.7 ps. The setup
and hold of ``port_req_valid[0]`` are 20 to 33 ps more pessimistic in the
views than in the flat block.

Constraints
~~~~~~~~~~~

The SDC files are the constraints of ``func`` and ``shift`` as the timer holds
them once the sign-off helper has chosen the reference registers of the port
budgets on the extracted clock tree. Both corners are loaded, so that each
reference is the register nearest the mean arrival at both. In both modes the
``xbar_clk`` or ``scan_clk`` budgets refer to
``u_port5.u_ingress.ingress_data[70]$_DFF_P_/CLK`` and the ``ring_clk``
budgets to ``u_ring.ring_out_data[5]$_DFFE_PP_/CLK``.

The files hold no port drivers. The timer writes a driver with the library
that it was found in, which is the SS library, and a session with only the
fast corner's libraries stopped reading such a file at that line in a
trial. A stand-alone timing of the block adds the drivers that section Port
timing states. Read back on the final database, the files give these worst
slacks. The flow's clock report, with the drivers and with each corner's own
reference register, gives -6.5 ps setup and 44.0 ps hold at SS, and 116.8 ps
and 18.6 ps at the fast corner. With the drivers, the func file gave -4.7 ps
setup and 45.7 ps hold at SS in a trial.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - File
     - Setup, SS
     - Hold, SS
     - Setup, fast
     - Hold, fast
   * - ``wolin_mxb_func.sdc``
     - 0.8 ps
     - 12.1 ps
     - 116.8 ps
     - 8.0 ps
   * - ``wolin_mxb_shift.sdc``
     - 480.0 ps
     - 12.1 ps
     - 665.1 ps
     - 8.0 ps

Figures that rest on the macros' typical-only Liberty are estimates.
