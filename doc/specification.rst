Wolin-MXB specification
=======================

Wolin-MXB is the memory crossbar between eight L2-slice ports and the eight
pseudo-channel controllers of one quarter of an HBM3 stack. It is one flat
block, ``wolin_mxb``, in ASAP7, timed at 833 ps (1.2 GHz) at the SS corner
(0.63 V, 100 C). Requests enter on the north edge, are hashed to a channel and
wait in virtual output queues (VOQs) of their port until an iSLIP allocator
passes them through an 8x8 request crossbar. They leave on the south edge
against channel credits. Responses enter on the south edge, pass an 8x8
response crossbar into the reorder buffer of their port and leave on the north
edge in request order. A register ring node on its own clock holds the hash
configuration.

The block contains about 150,000 cells and 48 SRAM macros and is signed off
as one level. Its ports, link formats and registers, and the outcome wherever
requests meet on one address or resource, are specified in the Wolin-MXB
interface.

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Clock
     - 833 ps at SS (0.63 V, 100 C) with 5% OCV, setup uncertainty 25 ps
   * - Outline
     - Rectangle of about 1.7:1, long edges north and south, fixed at RTL freeze
   * - Utilization
     - 56%
   * - Signal layers
     - M1 to M7
   * - Static IR drop
     - At most 2% per rail
   * - SLVT cells
     - At most 32% of cells
   * - ``xbar_clk`` insertion delay
     - At most 380 ps at every flop and macro clock pin
   * - ``xbar_clk`` skew
     - At most 60 ps
   * - Gated ``xbar_clk`` flops
     - At least 85%
   * - Request latency, port to channel
     - At most 9 cycles without contention, gating active
   * - Response latency, channel to port
     - At most 8 cycles once the tag is next
   * - Throughput
     - 2.4 uniform random 64-byte reads per cycle from all ports, at any
       accepted queue depth

Floorplan
---------

The core is 501.07 x 294.84 um (1.70:1), 147,736 um2, inside a die of
505.39 x 299.16 um (151,192 um2) with a margin of 2.16 um. The macros take
53,540 um2 (16 request buffer macros of 8.36 x 28.0 um and 32 reorder macros of
33.25 x 46.8 um), and the standard cells and taps of a trial placement of the
depth 2 netlist took 29,150 um2 (r02). At 56% utilization the two need
147,660 um2, which at 1.7:1 gives the core above once it is rounded up to the
site and row grid. The first estimate of 460 x 271 um assumed about
16,000 um2 of cells, and the depth 2 netlist filled it to 66% in a trial
placement (r02).

The outline is frozen with the RTL (section RTL freeze). The placement of the
frozen RTL (r06) measures 27,640 um2 of standard cells and taps, 55.0% of the
core with the macros; the clock tree and the repairs bring the final layout to
30,897 um2, 57.2%.

From north to south the core has four bands. The macro band is set by the
columns, and the height beside it is shared by the other three bands in the
proportions 14 to 32 to 34.

.. list-table:: Bands
   :header-rows: 1
   :widths: 15 15 70

   * - Band
     - Height
     - Content
   * - North
     - 18.2 um
     - Port ingress and egress registers under their pins
   * - Macro
     - 191.2 um
     - Reorder columns with logic channels between them
   * - Middle
     - 41.4 um
     - Request buffer macros and VOQ control at the foot of each strip, the
       allocator and the clock branch point at the centre, the ring node at
       the west end
   * - South
     - 44.0 um
     - Channel queues, request crossbar outputs, credit counters and
       response ingress under the channel pins

The bands add up to 294.8 um. Each port owns a strip 62.63 um wide, port 0
at the west. A reorder column is the four 64x256 banks of one port, 0.24 um (five M4
tracks) apart, so it is 4 x 46.8 + 3 x 0.24 = 187.92 um high, and a 2 um
keep-out on every side sets the macro band at 191.92 um. With the banks
abutted, the detailed router left an M4 spacing violation at the uppermost
pins of each lower bank, 24 in all, where their wires came too close to the
bank above (r12). Columns stand in pairs of strips. The column of port
``2k`` stands at the west of its strip in orientation MY, and the column of
port ``2k+1`` at the east of its strip in R0, so both face a logic channel of
54.76 um that the two ports share (2 + 33.25 + 54.76 + 33.25 + 2 = 125.26 um
for a pair of strips). Each port's half of the logic channel holds its
response lane multiplexers at mid-height and its regional clock gate. The two
request buffer macros of a port stand at the top of the middle band under its
column, one at each end, with their pins turned as the column's.

Routing
~~~~~~~

The crossbars are bound by horizontal wiring. Each of the 8 request buses
(about 140 wires) and 8 response buses (about 266 wires) spans the width of
the block, so about 3,250 wires cross every vertical cut. The macros block M1
to M4, which leaves M6 (horizontal, 64 nm pitch) as the only horizontal
signal layer over them.

.. list-table:: Track demand at a vertical cut through an inner column
   :header-rows: 1
   :widths: 35 25 40

   * - Bands and layers
     - Tracks
     - Demand
   * - Macro band, M6
     - 2,990
     - 2,130 response wires, 71% before straps
   * - Middle and south bands, M4 and M6, outside the request buffer macros
     - About 3,110
     - 1,120 request wires and local logic
   * - North band, M4 and M6
     - About 660
     - Local logic

Request buses therefore run east to west in the middle and south bands on M4
and M6. Response buses rise from the channel ingress through the logic
channels on M5 and M7 and spread east to west on M6 over all four bank rows.
Power straps on M6 over the columns are kept at a pitch wide enough that they
take less than 10% of those tracks. The tracks are counted from the band
heights above, and the demand is planned.

Global routing gives the wires across the centre cut (x = 252.7 um, in the
keep-out gap between the columns of ports 3 and 4), counted from the route
guides; tracks are counted over each band's height at the layer's pitch,
before straps and macro blockages.

.. list-table:: Wires across the centre cut at global route (r19, r15 in brackets)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Band
     - M2
     - M4
     - M6
     - Planned
   * - Macro
     - 51 of 5,331 (49)
     - 393 of 3,998 (414)
     - 935 of 2,998, 31% (927, 31%)
     - 2,130 on M6 (71%)
   * - Middle
     - 304 of 1,141 (297)
     - 408 of 856 (401)
     - 342 of 642 (354)
     - 1,120 with the south band
   * - South
     - 895 of 1,215 (859)
     - 738 of 911, 81% (780, 86%)
     - 425 of 683 (478)
     - see middle
   * - North
     - 5 of 502 (1)
     - 3 of 376 (7)
     - 0 of 282 (0)
     - local logic

The counts at the cut are below the plan's, since the lane multiplexers of
the inner ports lie on both sides of it, but the wires did not spread over
the bank rows as planned. In r10 and r11 the global routes filled M6 over the
lower three bank rows of the centre columns to about 90% of its tracks and
left the top row nearly empty, and the detailed router left 2,355 violations
there, most of them at x 150 to 350 um and y 100 to 200 um. The flow
therefore holds back a fifth of the M6 tracks over the macro band, for the
placer's routability mode and for the global router. Over the column of
port 4 (x = 285 um) the final wiring then uses 97 to 117 of every 156 M6
tracks per 10 um from y = 100 to 250 um, where r11 used 131 to 143 from
y = 60 to 200 um and 6 to 81 above y = 220 um, and the detailed router
closes (r12).
Global routing leaves 241 gcell edges over the capacity that it is given
(r24, whose route stage is r23's), all over the macro band, most of them at the mouths of the channels
beside the centre column pair, and the detailed router closes from up to
1,500.

Each port's control registers, those that its request and response pins
reach through combinational logic (the ready flag, the beat count, the
ingress flags, the entry and tag counts that decide the next ready, the
released tag count and the outstanding flag, 31 a port), are held during
global placement in two boxes 8 um wide at the core's top edge, under
``port_req_ready`` and under ``port_rsp_ready``; the fences are then dropped,
and an incremental placement without them spreads the rest of the logic
again. Their input paths, which have the port budget alone, then run about
50 um from the pin (median, r22) where they ran about 250 um, and the long
wires fall on register-to-register paths.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps over the cells and macros and
M7 to M9 straps above them. The macros' supply pins on M4 are reached from
M5.

.. list-table:: Straps of each rail
   :header-rows: 1

   * - Layer
     - Width
     - Pitch for each rail
   * - M5
     - 0.12 um
     - 10.8 um, 5.4 um over the reorder macros, 2.7 um over the request
       buffer macros, and one short strap inside each row end that lies more
       than 1.35 um from the rail's nearest via stack
   * - M6, over the reorder columns
     - 0.288 um
     - 21.6 um
   * - M6, above and below the columns
     - 0.16 um
     - 10.8 um, one more VDD strap along each of the core's lower and upper
       edges, and one more VSS strap along the lower edge
   * - M7
     - 0.544 um, the widest of its table
     - 10.8 um
   * - M8, M9
     - 2.0 um, the deck's widest
     - 6.48 um

M5 and M6 carry signals over the logic channels and the macro band, so their
straps are kept sparse, and M6 is the only horizontal signal layer over the
columns. Above and below them M6's straps stand twice as close, so that no row
lies more than 5.4 um from a strap of either rail; the drop fell from 7.18% to
5.22% on VDD and from 9.70% to 5.46% on VSS with them (r15 record). Rows that
end beside a memory lay up to 10.8 um from an M5 strap of a rail, and their
cells drew current along the 0.018 um rails, so each such row end has a short
strap of its own (flow/pdn_ends.tcl, 41 straps). Denser M5 straps over the
whole core would do the same, but their via stacks take M3 and M4 tracks, and
global routing then stopped at 320 to 603 edges over capacity (r17 trials). M8
and M9 carry none. The sources are a 50 um array of bumps on each rail, each a
16 um pad over the M9 straps of its rail, as given in the Wolin-MXB
integration notes, section Power. Without taps the worst points lay at strong
cells that draw their current along the rails: buffers on the core's lower
edge under the channel pins and the large clock buffers (2.24% on VDD and
2.95% on VSS on r19's layout, 2.99% and 2.86% on r22's, 4.82% and 4.96% on
r15's grid). Before global routing the flow therefore puts a short M5 tap of
a rail's net, with the grid's via stacks, on a free track wherever a model of
the rail between its stacks, loaded with each cell's power, drops more than
1.5 mV (flow/pdn_taps.tcl, 3,017 taps on r24), and a VSS strap runs along
the core's lower edge. A tap needs an M6 strap of its net above it, and the
core's VDD straps begin 8 um in from its left edge, so the rows' ends there
have no VDD stack nearer; the clock input buffer therefore stands over that
first strap (section Clock tree). Fed at the pads, r24's layout drops 1.94% on
VDD and 1.85% on VSS (r24 record). The
static drop limit of 2% per rail is this block's share of the chip's drop. The
macros draw an estimated 65.6 mW at full rate (1.6 mW for each of 32 reorder
macros and 0.9 mW for each of 16 request buffer macros).

Clocking
--------

============  ============  ========  ========================  ==================
Clock         Source pin    Period    Setup / hold uncertainty  Modes
============  ============  ========  ========================  ==================
``xbar_clk``  ``xbar_clk``  0.833 ns  25 / 8 ps                 ``func``
``scan_clk``  ``xbar_clk``  10 ns     300 / 8 ps                ``shift``
``ring_clk``  ``ring_clk``  4.0 ns    100 / 8 ps                ``func``, ``shift``
============  ============  ========  ========================  ==================

``xbar_clk`` and ``ring_clk`` are asynchronous in both modes, and in ``shift``
so are ``scan_clk`` and ``ring_clk``, because the unscanned synchronizers keep
paths between them. Mode ``func`` holds ``scan_en`` low. Mode ``shift`` holds
it high, which opens every regional gate through its test enable. The ring
flops form a chain of their own shifted by ``ring_clk``, so no chain mixes
clocks and no lockup latch is needed. Synchronizer flops are not scanned.

The flow swaps every flop but the synchronizer flops for its scan twin and,
after global placement, stitches 16 ``xbar_clk`` chains and the ring chain by
location (``flow/stitch.tcl``). The project's scan check
(``scripts/check_scan.py``) shifts a pattern through all 17 chains of the
placed netlist in four-state simulation and checks the place of each flop in
its chain. On a placement of the RTL before commit 2ba1d39 it found 16 chains
of 2,121 or 2,122 flops and a ring chain of 56 flops (34,003 scan flops in
all), and passed. It fails on its bad input, in which two chains are swapped.
On the placements of r12 to r15, r19 and r21 it finds 16 chains of up to 2,139 flops and
the ring chain of 56 (34,268 scan flops), and passes.

``scan_en`` reaches every scan flop's enable through a buffer tree that the
repairs build. Mission mode holds it low by case analysis, under which the
timer reads the tree's slews at about half their value, so the flow's slew and
capacitance repair lifts the case for its run, and aims 10% under the limit
(r13 record). The sign-off finds every pin of the tree within the 320 ps
limit on the layouts of r13 to r15, where it found 25 over on r12's.

Clock tree
~~~~~~~~~~

``xbar_clk`` enters 2 um from the southwest corner and is distributed by a
planned trunk. The pin drives an input buffer, which stands over the first
VDD strap of M5, 8 um in from the core's edge, since at the rows' ends beside
the pin its current alone took the static drop over 2% (r23, r24 records).
From the buffer the trunk runs on M6 and M7 at double width to a
branch point in the middle band below the centre of the block, because
buffers cannot stand on the macros. From there a balanced tree reaches 12
taps, each with one regional gate (an ICG with test enable). The eight port
gates are planned at the middle of their strip's logic channel, and the four
pair gates in the south band. The flow moves each gate and each ungated tap
0.7 of the way from there toward the branch point, which shortens the tree
from the branch point more than it lengthens the leaf trees: the latest
arrival at SS after the tree fell from 535.0 ps to 450.5 ps on estimated
wires (r12 trials), and the final database reads 436.4 ps with derates at SS
(r24). An ungated register of a port hangs on its port's tap or on the
core's, whichever tree's sinks have their median nearer: each port's
response priority registers, which stand beside the response crossbar in
the south band, join the core's tree, so that no port tree has its root
halfway between the two (r23). Each ungated port tap drives its tree through one more buffer
(BUFx12f), placed beside the tap's own buffer, since the input ports'
registers hang on those taps and their budgets count from the mean arrival
(section Port timing reference). On the routed database the ECO takes a
tap's own buffer out where its latest port register lies more than 38 ps
after the mean arrival at the port registers at SS (none in r24),
and moves a port register still that late to an earlier leaf of its tree
within 80 um. The
regional gates and the trunk's buffers are SLVT cells. The port ingress registers with ``port_req_ready``
and the count of data beats due, the allocator, the configuration unit, the
reset synchronizer and every copy of the lane priority counter (section
Response path) are clocked from ungated taps. The copies put three ungated
flops in each pair region.

.. table:: Insertion delay at SS

   ==============================================================  =======
   Segment                                                         Delay
   ==============================================================  =======
   Pin to branch point, trunk at about 0.3 ps/um with repeaters    110 ps
   Branch point to the farthest tap, at the same rate              80 ps
   Regional gate                                                   35 ps
   Leaf tree of a region                                           100 ps
   Total without derate                                            325 ps
   Total with the 5% late derate                                   341 ps
   Limit                                                           380 ps
   ==============================================================  =======

Skew is the spread of arrival times over every ``xbar_clk`` flop and macro
clock pin at one corner, without derates. Its target is 30 ps. The derate
acts on the part of two clock paths that they do not share, about 200 ps
after the branch point, late on one path and early on the other, which adds
2 x 5% x 200 = 20 ps. Skew with derate is then 50 ps against the 60 ps limit.

The table was derived for the first estimate of the core, 460 x 271 um. In the
core of 501.07 x 294.84 um the branch point lies about 35 um further from the
pin and the farthest tap about 20 um further from the branch point, which adds
about 17 ps at the trunk rate, for about 342 ps without derate and 359 ps with
it. The trees built so far miss the limit at SS, 436.4 ps with derates in
r24 (see the pending list). The leaf trees take most of it, 224 ps below the gate
on r13's latest path and 280 ps on that of an r14 trial, in place of the
table's 100 ps, because the registers of a region
are not held to its strip and spread over about 150 x 250 um.

Ungated flops must stay below 15% of ``xbar_clk`` flops. The project's target
check (``scripts/check_targets.py``) found 95.4% of ``xbar_clk`` flops behind a
regional gate on a placement of the RTL before commit 2ba1d39, which added
the counter copies in the pair regions; on the placements of r12 to r15, r19, r21, r22 and r23 it
finds 95.2%. The per-region clock report (``scripts/clock_report.tcl``) gives
insertion, skew and enable slack for each gate at both corners; on r24's final
database the gates' enable slack is 15.6 to 66.1 ps for setup and 213.1 to
484.2 ps for hold at SS, and 229.6 to 368.8 ps and 131.8 to 291.2 ps at FF
(with derates).

Port timing reference
~~~~~~~~~~~~~~~~~~~~~~

Every input and output delay of the block is counted from the mean clock
arrival at its port registers, at each corner, and the constraints declare
them that way. The neighbours' registers must be clocked at that arrival
within the tolerance given in the Wolin-MXB integration notes, section Clock
arrival. An output to a port then has 833 - 430 - 25 = 378 ps, less its
register's offset from the mean, for clock-to-output, the output buffer and
the wire. Counted from the pin, the same output would keep only
833 - 341 - 430 - 25 = 37 ps. If the neighbours were clocked at the pin while
the block is timed against the mean arrival, each block would still pass its
own sign-off, but every path leaving the block would lose about 325 ps of
setup and every input as much hold margin. The reference is therefore a
requirement on integration.

Regional gating
~~~~~~~~~~~~~~~

Cycle ``t`` is the period after rising edge ``E(t)``. A gate latches its
enable while the clock is low, so a gated flop captures at ``E(t+1)`` only if
its region's enable was high during cycle ``t``. Every enable term must
therefore be high in the cycle before the edge at which its region has to
capture or change state. A region runs in the cycle a beat reaches it,
including beats that come from another region.

A region's enable is the OR of registered busy terms, of raw inputs where the
budget allows, and of the reset terms: ``rst`` and ``rst`` delayed by one
cycle, and in a pair also ``rst_early``, which clears ``chan_rsp_ready`` one
edge before ``rst`` (section Resets). The reset terms keep
every gate open during reset and for the cycle after it, so that the
synchronous reset reaches every flop. A registered term
keeps its gate open until the edge that clears it, since a flop behind a
closed gate cannot clear itself.

.. list-table:: Enable terms
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Terms
   * - Port ``p``
     - Own busy terms (ingress or transport stage valid, a buffer entry
       reserved, a write open, a tag outstanding, a lane register valid, a
       drain read in flight, output queue not empty, idle flag low), an
       allocator issue to port ``p`` in this or the previous cycle, a
       response beat for port ``p`` in any channel ingress, ``rst``, ``rst``
       delayed
   * - Pair ``q``
     - Own busy terms (a channel queue not empty, a ``chan_req_valid``
       output register high, a registered credit pulse high, a response
       ingress not empty), an allocator issue towards channel ``2q`` or
       ``2q+1`` in this or the two previous cycles, raw ``chan_rsp_valid``
       and ``chan_req_credit`` of both channels, ``rst_early``, ``rst``,
       ``rst`` delayed

The registered credit pulses and the output valid registers are in the pair
enable because a credit pulse registered in the last active cycle would
otherwise stay high behind the closed gate. The allocator, which is ungated,
would then count it in every cycle and send more beats than the queue holds.
Assertions check every region's enable against every beat that enters it, and
each channel's space count against the credits seen at the pins (section
Assertions).

Enable timing
~~~~~~~~~~~~~

The enable of a gate sets up at the gate's clock pin, which sees the clock
135 ps (gate and leaf tree) before the leaves from which port delays are
counted.

.. table:: Enable budget from a raw input at SS

   =======================================================  ============  ============
   Term                                                     Port gate     Pair gate
   =======================================================  ============  ============
   Period                                                   833 ps        833 ps
   Input delay (``port_req_valid``, ``chan_rsp_valid``)     -450 ps       -300 ps
   Setup uncertainty                                        -25 ps        -25 ps
   Gate enable setup                                        -40 ps        -40 ps
   Gate clock pin ahead of the leaves                       -135 ps       -135 ps
   5% derate on the launch and capture clock paths          About -24 ps  About -24 ps
   Left for wire and OR                                     About 159 ps  About 310 ps
   =======================================================  ============  ============

A port gate stands about 110 um from the north pins, and 159 ps does not
cover that wire and an OR of the enable terms at SS. The port ingress
register is therefore ungated, and the port enable is formed from it and other
flops, never from a raw port input. A pair gate stands beside the channel
pins, so the pair enable takes ``chan_rsp_valid`` and ``chan_req_credit`` raw.

Units and pipeline
------------------

The RTL is divided by clock region. Each region is one instance, which the
floorplan and clock scripts find by name.

.. list-table:: Instances
   :header-rows: 1
   :widths: 22 20 43 15

   * - Instance
     - Module
     - Content
     - Clock
   * - ``u_port0`` to ``u_port7``
     - ``mxb_port_region``
     - Ingress, request buffer, VOQs, response lanes, reorder buffer, egress
     - Port gate ``p``, trunk for the ingress register and the priority
       counter
   * - ``u_chpair0`` to ``u_chpair3``
     - ``mxb_channel_pair``
     - Two channel queues, request crossbar outputs, credit counters,
       response ingress
     - Pair gate ``q``, trunk for the priority counter
   * - ``u_allocator``
     - ``mxb_allocator``
     - iSLIP allocator, write locks, channel space counts, crossbar selects
     - Trunk
   * - ``u_clocking``
     - ``mxb_clocking``
     - 12 regional gates, enable terms, reset synchronizer
     - Trunk
   * - ``u_config``
     - ``mxb_config``
     - Applied configuration, quiesce and load
     - Trunk
   * - ``u_ring``
     - ``mxb_ring_node``
     - Ring node, registers, its side of the crossings
     - ``ring_clk``

SRAMs, clock gates and synchronizers stand behind wrappers
(``mxb_sram_2p_64x64``, ``mxb_sram_1p_64x256``, ``mxb_clock_gate``,
``mxb_sync2``). The flops of a synchronizer are named ``sync_stage1`` and
``sync_stage2``, and scan insertion skips them by that name.

Request path
~~~~~~~~~~~~

A beat on the port pins in cycle 0 is captured by the ingress register at
``E(1)``, which is on the ungated trunk. The transport register at ``E(2)``
computes the channel, assigns a tag to a header from the port's 128 tags in
acceptance order, writes the source port and tag into the header and carries
the beat south. At ``E(3)`` the beat is written into the request buffer (two
64x64 two-port macros that together hold one 128-bit entry) and linked into
one of eight VOQs, kept as linked lists with next pointers and a free list in
flops. The VOQ head summaries (valid, write, write complete) are written at
the same edge, so the allocator sees a new header in cycle 3.

The ingress counts free buffer entries and outstanding tags itself, so
``port_req_ready`` comes from a flop. A read header needs one entry and one
tag, and a write header five entries and one tag. Because the counts sit
behind the port gate, ready also reserves five entries and one tag for each
header that has been accepted but not yet counted. A data beat of a started
write needs nothing, since its header reserved its entry. A write links into
its VOQ at its header, and its data beats follow into the entries reserved
for them.

``port_req_valid`` and the header's write bit arrive 450 ps into the cycle.
The next values of ``port_req_ready`` and of the count of data beats due are
therefore formed from registers for each case (no beat taken, a read header
or data beat taken, a write header taken), and the late inputs only select
among them. For the same reason tags assigned and tags freed are kept in two
counters, and the number outstanding is their difference. A tag is freed when
the last beat of its response is taken on the port, so the late
``port_rsp_ready`` only steps the freed counter and selects one of two busy
flags formed ahead of it.

The allocator sends each issue to its port as a one-hot of the VOQ issued
from (``issue_hot``). When it issues from VOQ ``c`` of a port in cycle ``g``,
the head of that VOQ addresses the buffer at ``E(g+1)``, the head pointer and
summary are updated at the same edge, and the beat is in the port's read data
register at ``E(g+2)``. The pair of channel ``c`` selects it through the
request crossbar into the channel queue at ``E(g+3)``. The channel output
register is loaded from the queue head at ``E(g+4)`` while the channel's
credit count is above zero. The credit count rises by each ``chan_req_credit``
pulse and falls by each beat sent, starting from zero.

Allocator
~~~~~~~~~

The allocator runs one iSLIP iteration per cycle. Port ``p`` requests channel
``c`` when VOQ ``c`` of port ``p`` has a head, that VOQ is not masked, neither
the port nor the channel is locked by a write, and the space count of ``c`` is
at least one. Each channel grants one requesting port by round-robin from its
grant pointer, and each port accepts one granting channel by round-robin from
its accept pointer. The pointers move past the matched port and channel only
on an accepted grant. A VOQ that issued in the current cycle is masked for
that cycle, since its summary is one cycle stale. The mask, the locks and the
space flags are registers, so only the VOQ summaries enter the match late, and
each round-robin pick is a priority matrix formed from its pointer register.

The allocator keeps a space count for each channel. It is set to
``CHANNEL_QUEUE_DEPTH`` at reset, raised by each credit pulse (registered in
the pair region, one cycle after the pin) and lowered by each beat issued to
the channel. A beat that meets a credit passes the queue in the cycle it
arrives, so the queue holds beats only while credits are out, and a beat can
never arrive at a full queue at any depth. Both next values of each count,
with and without an issue, are formed before the match selects one.

A read header and a write header are both granted at a space of one. An
accepted write locks its port and its channel. Data beat ``k`` (1 to 4) is
issued in a later cycle when it is linked in the buffer and the space count is
at least one, and otherwise the lock waits a cycle. Issuing the fourth beat
releases the lock. A write therefore takes part in every match as a read does
and is served in its round-robin turn. A rule that granted a write only at a
space of min(5, depth) starved it behind other ports' reads to a busy channel,
because each returned credit raised the space to one and the next match gave
it to a read. The port would then have stopped once its tags or buffer entries
ran out, since its responses drain in request order.

The allocator also delays each issue by two cycles to drive the request
crossbar select of each channel, and raises the enable terms for the regions
that an issue will reach.

Response path
~~~~~~~~~~~~~

The response side has no flow control inside the block. Each channel has a
two-entry ingress behind a registered ``chan_rsp_ready``, which is high when
a beat can be taken next cycle, counting the pop of this cycle. The ingress
heads of all eight channels are seen by every port. Each ingress also
registers the lane of its head as a 16-bit one-hot of port and tag parity,
zero when empty, so a lane sees each channel's request as one bit.

Each port has two response lanes, lane 0 for even tags and lane 1 for odd tags.
A lane picks, among the channels whose head is for its port and its tag parity,
the first in the order given by the 3-bit priority counter, the counter plus
one and so on modulo 8, and registers the beat. The pair regions compute the
same winner to pop their heads. Every port region and every pair region holds
its own copy of the counter on the ungated trunk, so that no single counter
drives every lane and pair across the block. All copies are reset by ``rst`` to
0 and advance every cycle, so they hold the same value in every cycle.

The reorder buffer of a port is four 64x256 single-port macros. A beat is
written to bank ``tag[1:0]``, row ``{tag[6:2], beat}``, so lane 0 writes
banks 0 and 2 and lane 1 banks 1 and 3, and the lanes never collide. A write
acknowledge sets its tag's arrival bit without a macro write. Writes have
priority over the drain read, which waits a cycle on a bank conflict.

The drain reads the head tag's beats in request order into a four-entry output
queue that drives the north pins from flops. The macro output enters the
queue in the cycle after the read, with no register between them, so a read
is in flight for one cycle. ``port_rsp_ready`` arrives 450 ps into the cycle,
too late to stop a read already issued, so the drain issues a read only while
the free entries of the queue exceed the reads in flight. For the same reason
the queue forms its next state for a pop and for no pop from registers, and
``port_rsp_ready`` only selects.

Configuration unit and ring node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_config`` holds the applied configuration (shift and mask) and a header
block, which every port applies to ``port_req_ready`` for headers only. The
ring node ``u_ring`` holds the registers of the Wolin-MXB interface, section
Register ring, serves ring frames and holds the change pending bit. The two
meet through a four-phase handshake.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 25 20 55

   * - Signal
     - Direction
     - Synchronization
   * - ``load_req``
     - Crossbar to ring
     - Two-stage synchronizer
   * - ``load_ack``
     - Ring to crossbar
     - Two-stage synchronizer
   * - ``change_pending``
     - Ring to crossbar
     - Two-stage synchronizer
   * - ``ring_rst_n``
     - Pin to crossbar
     - Two-stage synchronizer
   * - ``xfer_shift``, ``xfer_mask``
     - Ring to crossbar
     - Held stable while ``load_ack`` is high, captured only when the
       synchronized ``load_ack`` is high

A load runs after the crossbar's reset and whenever the synchronized
``change_pending`` is high:

#. The header block is set.
#. After the block has been set for at least three cycles, so that a header
   accepted as it took effect has reached the idle bits, the unit waits until
   every port has reported idle for one cycle. A port is idle when no beat is
   in its ingress or transport stage, no write is part-way through its
   ingress and none of its tags is outstanding.
#. The unit waits until it sees ``ring_rst_n`` high, then for ``load_ack``
   low, and raises ``load_req``.
#. The ring node, seeing ``load_req`` high and ``load_ack`` low, copies
   ``HASH_SHIFT`` and ``HASH_MASK`` to ``xfer_shift``, ``xfer_mask`` and the
   applied registers, raises ``load_ack`` and clears the pending bit, which
   stays set if ``CONTROL`` is written in that cycle.
#. The unit, seeing ``load_ack`` high, captures ``xfer_shift`` and
   ``xfer_mask`` and lowers ``load_req``.
#. The ring node, seeing ``load_req`` low, lowers ``load_ack``.
#. The unit, seeing ``load_ack`` low, waits three cycles and then clears the
   header block unless a change is pending again.

Each side acts only on the level of the other, so a handshake cut short by
either reset restarts from its first step. A ring reset lowers ``load_ack``
and raises ``change_pending`` at one ``ring_clk`` edge. Each crossing is bounded
to one ``xbar_clk`` period and a first stage may resolve a cycle late, so the
two synchronizers can deliver the pair up to three cycles apart. The unit
therefore reads ``change_pending`` three cycles after it has seen ``load_ack``
low, and its decision does not depend on their order of arrival.

From the cycle in which new headers are refused and every tag is free, a load
takes at most 20 ``xbar_clk`` cycles and 8 ``ring_clk`` cycles until
``port_req_ready`` rises again. Four cycles pass from the last tag's release to
``load_req`` (the port's idle register, the unit's idle register and two
states). Each crossing into the ring takes at most 4 ``ring_clk`` cycles and
each crossing back at most 4 ``xbar_clk`` cycles, each with one period of wire
on top. The wait above and the ingress ready register add 4. After a crossbar
reset six more cycles pass before ``load_req``, for the release of
``rst_early`` and ``rst`` and the three cycles of header block. A crossbar
reset that cuts a handshake which the ring node has already acknowledged
leaves ``load_ack`` high, and the unit waits for the ring node to lower it, at
most 4 ``ring_clk`` cycles more. So ``port_req_ready`` rises within 26
``xbar_clk`` cycles and 12 ``ring_clk`` cycles of the later reset pin's
rise. A change requested during a load is pending again when the unit reads
it at the end of the wait: the header block stays set, the ports are still
idle, and a further load starts at once, within the same 20 ``xbar_clk`` and
8 ``ring_clk`` cycles again. Each bound above adds that much for each such
change.

Assertions
~~~~~~~~~~

The RTL holds the assertions below. Each is armed by the first reset, so that
a random start state cannot trip it, and every bench run checks them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Condition that never fails
   * - Top level
     - An issue to port ``p`` finds the port enable high in its cycle and
       the next, and a channel ingress head for port ``p`` finds it high. A
       crossbar beat, ``chan_rsp_valid`` or ``chan_req_credit`` of channel
       ``c`` finds its pair enable high, and so does a registered credit
       pulse or ``chan_req_valid`` of the pair. The space count of channel
       ``c`` equals ``CHANNEL_QUEUE_DEPTH`` plus the credits seen on
       ``chan_req_credit`` less the beats issued to ``c``.
   * - Allocator
     - A space count never exceeds ``CHANNEL_QUEUE_DEPTH + 15``, no beat is
       issued to a channel without space, each space flag matches its count,
       and at most one port issues to a channel in a cycle.
   * - Channel request queue
     - The queue is never written when full and never holds more than its
       depth, the credit count never exceeds 15, and the flags match their
       counts.
   * - Channel response ingress
     - The ingress is never written when full, the second entry is never
       valid without the head, and the head is valid exactly when its lane
       one-hot is not zero.
   * - Port ingress
     - Reservations never exceed the free buffer entries, no entry is
       released that was not reserved, and at most 128 tags are outstanding.
   * - Request buffer
     - An entry is allocated only when one is free. An issue is one-hot,
       from a VOQ that is not empty and of an entry that is not free. A
       header is linked only after the four data beats of the open write,
       and a data beat only to the open write's channel.
   * - Response lane
     - Exactly one channel is granted whenever one requests.
   * - Reorder buffer
     - No response beat arrives for a tag that is not outstanding, no beat
       arrives twice, and each beat arrives in the lane of its tag parity.
   * - Output queue
     - The queue never overflows, and its head is valid whenever entries
       stand behind it.

The space count check of the top level counts credits at the pins, not from
the pair's pulse register, so a pulse that stays high behind a closed pair
gate shows as a mismatch. With the credit pulse term taken out of the pair
enable, it failed in all eleven bench runs (commit b6a4787). The latency
limits are checked by the testbench (section Latency).

Latency
-------

Latency is counted in ``xbar_clk`` cycles from the cycle a beat is on the
input pins to the cycle it is on the output pins, with gating active and no
contention.

.. table:: Latency budget

   ================================  =====  ================================  =====
   Request stage                     Cycle  Response stage                    Cycle
   ================================  =====  ================================  =====
   Ingress register, ungated         1      Channel ingress register          1
   Transport register, hash and tag  2      Lane arbitration and multiplexer  2
   Buffer write, VOQ link            3      Reorder macro write               3
   Allocator match                   4      Drain read, tag is next           4
   Buffer read address               5      Output queue to pins              5
   Read data register                6
   Crossbar into channel queue       7
   Channel output register           8
   Limit                             9      Limit                             8
   ================================  =====  ================================  =====

A request reaches the channel pins 8 cycles after the port pins, one under its
limit, and a response 5 cycles after the channel pins once its tag is next,
three under its limit. Each data beat of a write that the L2 sends back to
back takes the same 8 cycles.

The bench checks every beat of its latency run against the limits. It counts
a response beat from the later of its own arrival and the arrivals of all
earlier beats of its port. The Wolin-MXB interface, section Latency, counts it
from the later of its own arrival and the cycle in which the port takes the
beat before it. That reference is never earlier than the bench's, so a beat
within the bench's limit is within the interface's.

.. table:: Latency measured by the bench run ``test=latency`` (seed 14) on commit ea3c9f5, 216 beats

   ===========================  =====  ==========
   Path                         Worst  Limit
   ===========================  =====  ==========
   Request, port to channel     8      9
   Response, channel to port    6      8
   ===========================  =====  ==========

The response figure is one cycle above the budget, for reads whose two beats
reach their channel on consecutive cycles. If beat 0 comes first, the lane
writes beat 1 into the bank that the drain reads for beat 0, and the read
waits a cycle. If beat 1 comes first, it leaves a cycle after beat 0, which is
6 cycles after beat 0 arrived, and the interface counts it from the cycle in
which the port takes beat 0.

Throughput
----------

A pseudo-channel delivers at most one 64-byte read every two controller
cycles, which is one read every three ``xbar_clk`` cycles. The eight channels
together therefore peak at 8/3 = 2.67 reads per cycle, and the target of 2.4
reads per cycle is 90% of that peak. Spread uniformly, it asks each port and
each channel for 0.3 request beats and 0.6 response beats per cycle.

The target holds with each controller keeping an allowance of 15 beats,
returning a request's credits as it starts that request, starting one request
every three cycles and offering its response beats from then on, and with
every ``port_rsp_ready`` high. The bench's controllers behave so, and pick each
beat at random among the first four that they hold ready.

.. list-table:: Throughput budget
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Derivation
   * - Allocator
     - One iteration per cycle must match 0.3 beats per channel per cycle.
       The crossbar clock runs at 1.5 times the 800 MHz controller clock,
       which covers the loss of a single iteration against a maximal match.
   * - Response lanes
     - A single lane fed from the channel ingress saturates near 0.62 beats
       per cycle, too close to the 0.6 asked. Two lanes by tag parity each
       carry about half.
   * - Output queue
     - Three cycles pass from a drain read to the cycle in which the pop
       that ``port_rsp_ready`` allows has freed its entry, and the read is in
       flight for one of them. With two entries the drain could issue two
       reads in three cycles, 0.67 beats per cycle, which leaves too little
       for the cycles lost to bank conflicts against the 0.6 asked. With
       four entries it can issue every cycle.
   * - Tags
     - 128 tags per port sustain 0.3 reads per cycle for a round trip of up
       to 128 / 0.3 = 426 cycles (about 355 ns).

The bench run ``test=workload`` measures the throughput at the set depth, and
``make depth`` repeats it at depths 2, 9 and 14 on copies of the RTL.

.. table:: Uniform random reads from all ports (r04)

   =====  ===============  =================================================
   Depth  Reads per cycle  Runs ``test=backpressure`` and ``test=hotspot``
   =====  ===============  =================================================
   2      2.611            Pass
   9      2.597            Pass
   14     2.580            Pass
   =====  ===============  =================================================

Each depth tested meets the target of 2.4. The cause of the small fall at
larger depths has not been looked into.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 8 23 15

   * - Use
     - Macro
     - Size (um)
     - Count
     - Orientation
     - Clock
   * - Request buffer, two per port
     - ``fakeregfile_64x64``, two-port
     - 8.36 x 28.0
     - 16
     - R0 or MY, pins toward the logic
     - Port gate
   * - Reorder buffer, four per port
     - ``fakeram7_64x256``, single-port
     - 33.25 x 46.8
     - 32
     - MY for even ports, R0 for odd ports, pins toward the logic channel
     - Port gate

The request buffer macro ``u_reqbuf_lo`` holds entry bits 63:0 and
``u_reqbuf_hi`` bits 127:64. The reorder banks are ``u_rob_bank0`` to
``u_rob_bank3``. Each wrapper names its macro ``u_macro``, so a full path
reads ``u_port3/u_rob_bank2/u_macro``.

Simulation uses models written by the project, because the kit ships a stub
for one macro and a model with other ports for the other. The macros' Liberty
is a single typical view, so they carry a 10% derate, and their timing and
power figures are estimates. Both macros block M1 to M4, and M5 and above
route over them. All their pins are on M4 along one edge, so a macro is never
rotated by 90 degrees.

Channel hash
------------

The channel of a request is computed in the transport register from the
applied configuration, with the function of the Wolin-MXB interface, section
Channel hash. The interleave field ``line_addr[s+2:s]`` lies within line
address bits 9 to 0 and the fold groups cover bits 10 to 33, so the two never
overlap. With the reset values (``HASH_SHIFT`` and ``HASH_MASK`` zero),
consecutive lines go to consecutive channels. The applied configuration
changes only through the load in section Configuration unit and ring node,
with no request in flight, so every request is hashed with exactly one
configuration.

Resets
------

``xbar_rst_n`` and ``ring_rst_n`` are asserted asynchronously at the pins and
reach the logic through two-stage synchronizers as synchronous resets, because
ASAP7 has no scan flop with an asynchronous reset. The crossbar's synchronizer
in ``u_clocking`` gives ``rst_early``, which clears the ready registers of
``port_req_ready`` and ``chan_rsp_ready``. A register after it gives ``rst``,
which resets the rest of the crossbar one edge later. A ready pin is thus low
at the first edge at which the logic behind it takes its reset, so no beat is
taken into logic that is being reset. The ring reset is made inside ``u_ring``.
Every flop that holds control state is reset. Wide data flops qualified by a
valid bit are not, and neither are the macros or the synchronizer flops.

.. table:: Minimum reset length, in cycles of the domain's clock

   ==============  ==============  ==========================================================
   ``xbar_rst_n``  ``ring_rst_n``  Term
   ==============  ==============  ==========================================================
   2               2               Both synchronizer stages take the asserted level, from any
                                   start state
   1               1               One cycle of synchronized reset in which every flop takes
                                   its reset value, in the crossbar with every gate held open
   1               1               Margin for the sampling edge nearest the falling pin,
                                   which may resolve either way
   4               4               Minimum low time
   ==============  ==============  ==========================================================

The length gives at least one edge of synchronized reset, with every gate
open, whichever way the sampling edges nearest the pin's fall and rise
resolve. The pipelines need no more, since every control flop is cleared at
that one edge. The register that makes ``rst`` delays both of its edges alike
and adds nothing to the length.

The configuration handshake needs no longer reset either. The ring node's
outputs mean nothing until its reset takes effect at the third ``ring_clk``
edge after ``ring_rst_n`` falls, and a crossbar reset of minimum length ends
well before that edge when both pins fall together. The crossbar therefore
starts no load while it sees ``ring_rst_n`` low through its own synchronizer.
Held for its minimum, ``ring_rst_n`` rises at least one ``ring_clk`` cycle
(4.8 ``xbar_clk`` cycles) after the ring node has taken its reset, which is
more than the three cycles by which the ``load_ack`` synchronizer may trail
that of the pin, so the first load after both resets meets a reset ring node
at any phase of the two clocks. After its reset the crossbar holds
``load_req`` low until it sees ``load_ack`` low, and the ring node lowers
``load_ack`` whenever it sees ``load_req`` low, so a handshake cut by either
reset ends and restarts by itself. The synchronizers of the crossings are not
reset and carry the present level of their source within four cycles.

``rst_early`` and the ring reset fall at the second rising edge after the pin
rises, or at the third when the first edge samples the pin as it rises, and
``rst`` falls one edge later. The gates stay open for the cycle after. A credit
pulse from the fifth rising edge after ``xbar_rst_n`` rises, or a ring byte
from the fourth after ``ring_rst_n`` rises, as the Wolin-MXB interface
requires, therefore meets logic out of reset.

A crossbar reset alone discards every request, response, tag and credit.
Because ``xbar_rst_n`` is shared with the L2 slices and controllers, the
controllers return their allowance afresh. The crossbar then loads the
configuration from the ring registers, waiting while ``ring_rst_n`` is low or
the ring is in reset, before it raises ``port_req_ready``. Until its first
reset the ring node holds power-up state, so at power-up ``ring_rst_n`` must
fall no later than ``xbar_rst_n`` rises. A ring reset alone returns the
registers to their reset values and sets the change pending bit. Traffic runs
on the old configuration until the crossbar applies the reset values as it
applies any change.

Sizing
------

``CHANNEL_QUEUE_DEPTH`` sets the depth of each channel queue, in 128-bit flop
entries. Depths from 2 to 14 are accepted, and the depth is 2. Any depth is
correct, since the space count never lets a beat reach a full queue, and the
throughput target is met at depths 2, 9 and 14 (section Throughput). The
depth was set from the first synthesis to the value whose cell count comes
nearest the estimate of 85,000 cells.

.. table:: Cell count at SS and 833 ps, before placement and scan

   =====  =======  =========  ===========================================
   Depth  Cells    Registers  Run
   =====  =======  =========  ===========================================
   9      173,305  41,309     r01
   2      147,967  34,013     r01
   2      149,968  34,278     r03, after the timing changes of commit 2ba1d39
   =====  =======  =========  ===========================================

No accepted depth reaches the estimate. The count is set by the registers.
Synthesis maps every flop to a cell with a scan twin and only a QN output, so
each flop has an inverter behind it, and most have an enable multiplexer in
front. Each
step of depth adds 8 x 128 such flops, about 3,600 cells (r01). Nothing was
cut to come nearer the estimate. A side run of r01 on an earlier copy of the
RTL, with leaf clock gates inferred by synthesis, gave 119,917 cells at depth
2, but the inferred gates have their scan enable tied low, so their flops
would not shift in ``shift`` mode. They are not used.

Results
-------

Cell counts, throughput, latency, the gated share and the scan chains are
given in their own sections. The placed design has been timed at SS in mode
``func`` with ideal clocks, scan flops in, 5% OCV (10% on the macros) and
25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r02
     - r03
     - Required
   * - Worst setup slack
     - -83.0 ps
     - -19.8 ps
     - 0 ps or more
   * - Total negative setup slack
     - -1.55 ns
     - -0.20 ns
     - 0 ns
   * - Failing endpoints
     - 69
     - 16
     - None
   * - Worst hold slack, ideal clocks
     - +21 ps
     - +21 ps
     - 0 ps or more
   * - Utilization
     - 55%
     - 55%
     - 56%

Run r03 placed the RTL with the timing changes of commit 2ba1d39 (sections
Request path, Allocator and Response path). All its failing endpoints start at
``port_rsp_ready`` and end in the tag counters of a port ingress, about
200 um of wire from the pin with one gate after it. They are left to the
clock tree stage, where the ingress registers can be held near the north
edge. The SLVT share after synthesis is 2.1% of cells at depth 2 (r01),
against at most 32%.

The figures of the routed layout (clock tree, track demand, timing on
extracted wires, drop and the sign-off's checks) stand in the run records and
in the README's table: r11 and r12 are layouts that whole sign-off runs have
judged in part, since none has ended (the r12 and r13 records), r13 a
layout that the sign-off has judged for slack, electrical, parasitics,
routing, lvs, drc, power and ir, as checks alone, r14 a layout that it has
judged for the same checks and for grid, placement, macros and corners, each
alone, and in the first whole run to end (r16 record), r15 a layout that it
has judged for slack, electrical, parasitics, power and ir, r19 the layout of
the frozen RTL, which it has judged for slack, power and ir alone and in the
second whole run to end (r20 record), open on ir alone, r21 the layout of
the repaired reset logic, judged in the third whole run (r21 record), r22
the layout with the ports' control registers under their pins, judged in the
fourth (r22 record), r23 the layout with the supply taps on, judged in the
fifth (r23 record), and r24 the layout of the current flow, r23's with the
clock input buffer over a VDD strap, judged in the sixth (r24 record).

RTL freeze
----------

The RTL is frozen at commit 44904f5, the last change to ``rtl/`` and the
design's file list, with ``CHANNEL_QUEUE_DEPTH`` 2. Its synthesis gives
147,356 cells and 34,283 registers (r21). The outline is frozen with it: 56%
utilization and 1.7:1 applied to 29,150 um2 of standard cells and taps (a
trial placement, r02) and 53,540 um2 of macros give

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Core
     - Die
   * - Width
     - 501.07 um
     - 505.39 um
   * - Height
     - 294.84 um
     - 299.16 um
   * - Area
     - 147,736 um2
     - 151,192 um2

The design fills the core to 55% after placement and 57% in the final layout
(r21). A later RTL change needs a reason from a report, a review or a failing
test, stated in its commit.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Level
     - ``wolin_mxb``, one level
   * - Configuration
     - ``signoff/wolin_mxb.toml``
   * - Locked limits
     - ``signoff/wolin_mxb.limits.toml``
   * - Modes
     - ``func`` (``constraints/func.sdc``) and ``shift``
       (``constraints/shift.sdc``)
   * - Throughput goal
     - Figure ``bench_reads_per_cycle``, at least 2.4, printed by the bench run
       ``test=workload`` as ``FIGURE reads_per_cycle N``

Model checking
--------------

The request and response protocol and the allocator pipeline are checked
with two Murphi models at the smallest size at which requests collide. The
message model covers port requests, tags, request buffer entries, channel
credits, responses in any order, the drain in request order and a hash change
at quiesce, and treats a message that a state does not expect as an error. The pipeline model follows the allocator cycle by
cycle with the VOQ head summaries, the issue mask, the write lock and the
space count, with only the stalls and bypasses of section Allocator. Both
check ownership, data, order and deadlock, and ``make model`` runs them
outside CI. Their sizes, what they leave out, what they found and the
decisions taken in writing them are given in the Wolin-MXB protocol models.
Each counterexample has a bench run. ``make model`` on commit 4b7f6ae with
the models passed all eight of its runs in 7 minutes 23 seconds: both models
find no error under the current rules, and the former write rule, pair enable
and change rule each fail as the reviews predict. At a queue depth of 1,
below the accepted range, a beat can reach a full queue.
