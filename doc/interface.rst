Wolin-MXB interface
===================

Wolin-MXB connects eight L2-slice ports to the eight pseudo-channel
controllers of one quarter of an HBM3 stack. Every port is sampled on the
rising edge of its clock. Port ``p`` and channel ``c`` are numbered from 0 to
7, west to east. A vector written ``[7:0][W-1:0]`` is a packed array with one
``W``-bit field for each port or channel, field ``p`` at bits
``W*p+W-1:W*p``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``xbar_clk``
     - in
     - 1
     -
     - Crossbar clock, 1.2 GHz in mission mode, 100 MHz scan clock in shift mode
   * - ``xbar_rst_n``
     - in
     - 1
     - async
     - Crossbar reset, active low, shared with the L2 slices and controllers
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 250 MHz, asynchronous to ``xbar_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Register ring reset, active low
   * - ``port_req_valid``
     - in
     - [7:0]
     - ``xbar_clk``
     - Request beat valid
   * - ``port_req_ready``
     - out
     - [7:0]
     - ``xbar_clk``
     - Request beat accepted when valid and ready are both high
   * - ``port_req_data``
     - in
     - [7:0][127:0]
     - ``xbar_clk``
     - Request header or write data beat
   * - ``port_rsp_valid``
     - out
     - [7:0]
     - ``xbar_clk``
     - Response beat valid
   * - ``port_rsp_ready``
     - in
     - [7:0]
     - ``xbar_clk``
     - Response beat taken when valid and ready are both high
   * - ``port_rsp_data``
     - out
     - [7:0][255:0]
     - ``xbar_clk``
     - Read data, 32 bytes per beat
   * - ``port_rsp_tag``
     - out
     - [7:0][6:0]
     - ``xbar_clk``
     - Tag of the request that the beat answers
   * - ``port_rsp_last``
     - out
     - [7:0]
     - ``xbar_clk``
     - Last beat of the response
   * - ``port_rsp_write``
     - out
     - [7:0]
     - ``xbar_clk``
     - Write acknowledge, data not valid
   * - ``chan_req_valid``
     - out
     - [7:0]
     - ``xbar_clk``
     - Channel request beat valid, one beat credit spent
   * - ``chan_req_data``
     - out
     - [7:0][127:0]
     - ``xbar_clk``
     - Channel request header or write data beat
   * - ``chan_req_credit``
     - in
     - [7:0]
     - ``xbar_clk``
     - One beat credit returned per cycle high
   * - ``chan_rsp_valid``
     - in
     - [7:0]
     - ``xbar_clk``
     - Channel response beat valid
   * - ``chan_rsp_ready``
     - out
     - [7:0]
     - ``xbar_clk``
     - Channel response beat taken when valid and ready are both high
   * - ``chan_rsp_data``
     - in
     - [7:0][255:0]
     - ``xbar_clk``
     - Read data
   * - ``chan_rsp_port``
     - in
     - [7:0][2:0]
     - ``xbar_clk``
     - Source port copied from the request header
   * - ``chan_rsp_tag``
     - in
     - [7:0][6:0]
     - ``xbar_clk``
     - Tag copied from the request header
   * - ``chan_rsp_beat``
     - in
     - [7:0]
     - ``xbar_clk``
     - Beat index of a read response (0 or 1), ignored on a write acknowledge
   * - ``chan_rsp_write``
     - in
     - [7:0]
     - ``xbar_clk``
     - Write acknowledge, data not used
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring byte valid towards the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring byte towards the next node
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, held low in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``xbar_clk``
     - Scan chains of the crossbar clock
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1
     - ``ring_clk``
     - Scan chain of the ring clock

Request link
------------

A request is one header beat, and a write is followed by exactly four data
beats on the same port. The data beats should follow the header back to back,
since a gap holds the write's port and channel for that cycle. Between the
header and its fourth data beat the port may not send another header.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:0
     - ``byte_mask``
     - Bytes written by a write, one bit per byte of the line. Carried to the channel unchanged, also for reads.
   * - 97:64
     - ``line_addr``
     - Byte address bits 39 to 6
   * - 98
     - ``write``
     - 1 for a write, 0 for a read
   * - 101:99
     - ``src_port``
     - Ignored on the port. Written by the crossbar with the port number on the channel.
   * - 108:102
     - ``tag``
     - Ignored on the port. Written by the crossbar with the assigned tag on the channel.
   * - 127:109
     - reserved
     - Carried to the channel unchanged

A data beat carries 16 bytes of the line. Data beat ``k`` (0 to 3) holds bytes
``16k`` to ``16k+15``, byte ``16k+i`` in bits ``8i+7:8i``. Data beats reach the
channel unchanged, behind their header and in order.

``port_req_ready`` comes from a register and does not depend on
``port_req_valid`` in the same cycle. A beat that has not been taken may be
changed or withdrawn. While a write's data beats are still due,
``port_req_ready`` is high whenever the port can take the next data beat, even
if new headers are refused.

Channel request link
--------------------

The crossbar sends a beat on ``chan_req_valid`` only while it holds a credit
for that channel. It starts from reset with no credits. Each cycle with
``chan_req_credit`` high returns one credit. After ``xbar_rst_n`` rises the
controller returns its whole allowance (at most 15) as pulses. Its first pulse
must come no sooner than the fifth rising edge of ``xbar_clk`` after
``xbar_rst_n`` rises, and pulses earlier than that may be lost.

The beats of one write arrive on its channel in order, the header first, with
no beat of another request between them. A channel receives at most one beat
per cycle.

Response links
--------------

A read returns two response beats with ``write`` low, beat 0 carrying bytes 0
to 31 and beat 1 bytes 32 to 63, byte ``i`` of a beat in bits ``8i+7:8i``. A
write returns one acknowledge beat with ``write`` high and its data unused. On
the channel side the controller copies ``src_port`` and ``tag`` from the header
into ``chan_rsp_port`` and ``chan_rsp_tag``, and may return responses and the
two beats of a read in any order. ``chan_rsp_ready`` comes from a register. A
beat on ``chan_rsp_valid`` that has not been taken may be changed or withdrawn.

A port has at most 128 requests outstanding. A request is outstanding from the
cycle its header is accepted until its last response beat is taken on the port,
and ``port_req_ready`` stays low for a header while 128 are outstanding.

On each port the crossbar returns responses in the order in which that port's
headers were accepted, and the two beats of a read in beat order.
``port_rsp_tag`` is the tag assigned to the request, ``port_rsp_last`` is high
on beat 1 of a read and on a write acknowledge, and ``port_rsp_write`` is high
on a write acknowledge. Tags are assigned in acceptance order, starting at 0
after reset and wrapping from 127 to 0. ``port_rsp_data`` of an acknowledge is
zero. The port keeps ``port_rsp_valid`` and the beat until it is taken.

Channel hash
------------

The channel of a request is

``channel = line_addr[s+2:s] ^ fold``

where ``s`` is ``HASH_SHIFT[2:0]`` and ``fold`` is the XOR, over ``g`` from 0 to
7 with ``HASH_MASK[g]`` set, of ``line_addr[12+3g:10+3g]``. The crossbar uses
the configuration that it last applied, never a mixture of two.

Register ring
-------------

The ring carries frames of three bytes, one byte a cycle on consecutive cycles
with ``ring_in_valid`` high. The node passes every byte to ``ring_out`` one
``ring_clk`` cycle later, changed only as below.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - ``write``: 1 for a write, 0 for a read
   * - 0
     - 6
     - ``done``: set by the node that served the frame
   * - 0
     - 5:0
     - ``hops``: nodes still to pass before the target
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data, or read data on the way back

A frame that arrives with ``done`` low and ``hops`` zero is served by this
node: ``done`` is set, a write updates the register from byte 2, and a read
replaces byte 2 with the register's value. A served write passes byte 2
unchanged. A frame with ``done`` low and
``hops`` non-zero leaves with ``hops`` one lower. A frame with ``done`` set
passes unchanged. The node counts bytes from its reset, so the ring master must
start a new frame on the first valid byte after a ring reset, and must send its
first byte no sooner than the fourth rising edge of ``ring_clk`` after
``ring_rst_n`` rises.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - read
     - 0x4D
     - Block identifier
   * - 0x01
     - ``HASH_SHIFT``
     - read, write
     - 0x00
     - Bits 2:0 give ``s``. Bits 7:3 read 0.
   * - 0x02
     - ``HASH_MASK``
     - read, write
     - 0x00
     - Fold group enables
   * - 0x03
     - ``CONTROL``
     - read, write
     - 0x00
     - Write bit 0 as 1 to request a change to the values in ``HASH_SHIFT`` and ``HASH_MASK``. A write with bit 0 low has no effect. Reads give bit 0 high while a change is pending, and bits 7:1 as 0.
   * - 0x04
     - ``APPLIED_SHIFT``
     - read
     - 0x00
     - ``HASH_SHIFT`` as last taken by the crossbar, 0x00 from a ring reset
   * - 0x05
     - ``APPLIED_MASK``
     - read
     - 0x00
     - ``HASH_MASK`` as last taken by the crossbar, 0x00 from a ring reset

Other addresses read as 0 and ignore writes. Writing ``HASH_SHIFT`` or
``HASH_MASK`` changes nothing in the crossbar until a change is requested.

Configuration change
--------------------

A change is pending from a write of ``CONTROL`` bit 0, and from the third
rising edge of ``ring_clk`` after ``ring_rst_n`` falls. New headers are refused
from at most 16 ``xbar_clk`` cycles after the ``ring_clk`` edge that samples
the last byte of the ``CONTROL`` frame, or after that third edge, and a header
accepted before then uses the old configuration. While the change is pending
the crossbar accepts no new header on any port, but still takes the data beats
of a write whose header it has accepted. It takes the values of ``HASH_SHIFT``
and ``HASH_MASK`` once no write is part way through any port's ingress and
every tag of every port is free, that is, every accepted request has been
answered in full on its port. The change is then no longer pending,
``APPLIED_SHIFT`` and ``APPLIED_MASK`` hold the values taken, and headers are
accepted again. A change therefore waits for the slowest outstanding response
of every port. Headers are accepted again within 20 ``xbar_clk`` cycles and 8
``ring_clk`` cycles after new headers are refused and every tag is free,
outside a reset (section Resets). A change requested while another is being
taken is taken by a further load, which adds the same bound.

Resets
------

``xbar_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously inside the block. The ring domain is in reset from the second
rising edge of ``ring_clk`` after ``ring_rst_n`` falls until the second rising
edge after it rises. The crossbar's synchronized reset rises at the second
rising edge of ``xbar_clk`` after ``xbar_rst_n`` falls and falls at the second
after it rises. It clears the ready registers at the edges that follow, and the
rest of the crossbar's logic takes its reset one edge after them, so that no
beat is taken at an edge at which the logic behind it takes its reset.
``port_req_ready`` and ``chan_rsp_ready`` are therefore low from the third
rising edge after ``xbar_rst_n`` falls until at least the third after it rises,
and ``port_rsp_valid`` and ``chan_req_valid`` from the fourth until at least
the fourth. All requests, responses, tags and credits are discarded.

After the crossbar reset the crossbar loads the configuration from the ring
registers before it raises ``port_req_ready``. It starts no load while
``ring_rst_n`` is low, and waits while the ring is in reset. ``port_req_ready``
rises within 26 ``xbar_clk`` cycles and 12 ``ring_clk`` cycles after the later
of the two reset pins rises; a change requested during that load adds the
bound of section Configuration change. While the ring is in reset,
``ring_out_valid`` is low and ring bytes are ignored. A ring reset alone
returns the registers to their reset values and requests a change, so that
traffic runs on the old configuration until the crossbar applies the reset
values as above.

The ring node holds no defined state from power-up until its first reset, so
at power-up ``ring_rst_n`` must fall no later than ``xbar_rst_n`` rises. After
that the two resets may be asserted and released in any order, alone or
together.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``xbar_rst_n``
     - 4 ``xbar_clk`` cycles
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles

The derivation is in the specification, section Resets.

Latency
-------

Latency is counted in ``xbar_clk`` cycles between handshakes on the pins, with
the regional clock gates active and no other traffic in the way.

.. list-table::
   :header-rows: 1

   * - Path
     - Limit
   * - A request beat, header or write data, from its acceptance on the port to
       ``chan_req_valid`` with that beat, the channel holding a credit
     - 9 cycles
   * - A response beat, from its acceptance on the channel or, if later, from
       the cycle in which the port takes the response beat before it, to
       ``port_rsp_valid`` with that beat, ``port_rsp_ready`` high
     - 8 cycles

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests of one port to one address
     - Reach the channel in acceptance order, and answered on the port in acceptance order
   * - Requests of different ports to one address
     - The order between ports at the channel is free. Each port sees its own answers in its own order.
   * - Requests of one port to different channels
     - The order at the channels is free. Answers return on the port in acceptance order.
   * - Several ports asking for one channel in one cycle
     - One is granted each cycle, by round-robin. A write holds the channel for its header and four data beats.
   * - A write and reads to one channel whose queue space is low
     - A write takes part in every match as a read does and holds the channel until its fourth data beat is sent, so it is served in its turn
   * - Two response beats for one port's even or odd tags in one cycle
     - One waits in its channel ingress. The order between channels is free.
   * - A response beat and the drain on one reorder bank
     - The write goes first and the drain waits a cycle
   * - A configuration change and requests in flight
     - Requests accepted before the change use the old hash. The change waits as in Configuration change.
   * - A register write and a ring read of the same register
     - In ring order
   * - A credit pulse in the first three cycles after the crossbar reset
     - Not allowed, and may be lost
