r01: first synthesis and the queue depth
========================================

The whole RTL was synthesized at the SS corner and 833 ps, at the planned
channel queue depth of 9 and at depth 2, from commit 45eadd8 (the RTL of
37676bf). The synthesis script is the flow's own (``make synth``, with
``DEPTH`` set for the depth 9 run).

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Area (um2, macros included)
     - SLVT share
   * - 9
     - 173,305
     - 41,309
     - 77,385
     - 1.6%
   * - 2
     - 147,967
     - 34,013
     - 73,512
     - 2.1%

Each step of depth adds about 3,600 cells: 8 channels of 128 register bits,
each register with an inverter behind its QN output and an enable
multiplexer. The registers set the count. A port region is about 14,000
cells (reorder buffer and output queue about 7,000, request buffer about
3,600), a channel pair about 6,700 at depth 2, the allocator 2,900. Of the
5,700 cells outside the units, 5,400 are inverters between output registers
and the output pins.

The depth was set to 2, which comes nearest the specification's estimate of
85,000 cells. No accepted depth reaches it, and the locked limits state
``cells = 170000``. Nothing was cut to reach a count. The figures are the
synthesis tool's own, before placement and scan, and its timing report
(ideal clocks, unbuffered high fan-out nets) gave a worst slack of -120 ps
at depth 2, which the placement runs judge instead.

Two side runs on an earlier copy of the RTL were not taken further. With
clock gates inferred by synthesis the count at depth 2 fell to 119,917 cells
(2,088 leaf gates), but the inferred gates have their scan enable tied low,
so their registers would not shift in the shift mode. A register stage
between the reorder macros and the output queue was removed before this run
(commit 374937a), which took 266 registers from each port region.
