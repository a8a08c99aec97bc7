cni_rx interface
================

``cni_rx`` receives one socket-to-socket coherent link. Four PHY lanes deliver 64-bit words on their own
recovered clocks. The block aligns them, descrambles them, builds 256-bit flits, checks each flit's CRC,
and hands the messages to the mesh stop on two 320-bit valid/ready ports. Credits, retry requests and the
link acknowledgement go back to the link transmit block. A four-phase register port sets credit limits,
queue splits and the lane map.

This document gives what is seen at the ports and registers. Sizes, pipelines and the floorplan are in
the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0625 GHz (941 ps). Mesh, credit, retry and register sides.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a reset synchronizer.
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - Recovered clock of each lane, 1.0 GHz +/-300 ppm, asynchronous to every other clock.
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - Reset of each lane's receive domain, active low, asynchronous assert, synchronized release.

Each reset may be asserted and released alone at any time. The effect of each is given under Resets.

Lane ports (south)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``laneN_data[63:0]``
     - in
     - Lane word, sampled on the rising edge of ``rx_clkN`` while ``laneN_valid`` is high.
   * - ``laneN_valid``
     - in
     - Word qualifier. A word with valid low is not written.

Input delay from the lane's own clock pin is 40 ps minimum and 400 ps maximum.

Lane words
~~~~~~~~~~

The transmitter sends one flit in one lane cycle on all four lanes. Logical lane n carries flit bits
[64n+63:64n]. The LANE_MAP register says which physical lane supplies each logical lane.

Every 512 lane cycles the transmitter sends an alignment marker on all four lanes in the same lane cycle,
in place of a flit. The marker is the unscrambled word ``64'hA5C3_0F96_5A3C_F069``. The receiver needs
markers at least 128 lane cycles apart to realign.

Every other lane word is scrambled. Logical lane n has a 58-bit additive scrambler S. For each lane word,
64 keystream bits are produced in order, and keystream bit i is XORed into word bit i. One step produces
the bit ``k = S[57] ^ S[38]`` and then sets ``S = {S[56:0], k}``. After each marker, S of logical lane n
is reseeded to ``58'h155_5555_5555_5555 + n``. Markers do not advance S.

Flit format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [255:240]
     - CRC-16 over bits [239:0]
   * - [239:236]
     - Kind: 0 idle, 1 header, 2 data half 0, 3 data half 1, 4 replay start. Codes 5 to 15 are invalid.
   * - [235:0]
     - Body, by kind (below)

The CRC is CRC-16/CCITT: polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR,
computed over flit bit 239 first down to bit 0.

.. list-table::
   :header-rows: 1

   * - Kind
     - Body
   * - Header
     - [235:108] 128-bit header. [107:64] reserved, zero. For a data message, [31:0] are line bytes 28 to 31
       and [63:32] are line bytes 60 to 63, byte 28+i at bits [8i+7:8i] and byte 60+i at bits
       [32+8i+7:32+8i].
   * - Data half 0
     - [235:224] transaction ID. [223:0] line bytes 0 to 27, byte i at bits [8i+7:8i].
   * - Data half 1
     - [235:224] transaction ID. [223:0] line bytes 32 to 59, byte 32+i at bits [8i+7:8i].
   * - Replay start
     - [7:0] sequence R of the first replayed flit. Other bits are ignored.
   * - Idle
     - Ignored.

The 128-bit header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:126]
     - Class: 0 request, 1 snoop, 2 response. Code 3 is invalid.
   * - [125]
     - Virtual network
   * - [124]
     - Data flag. Meaningful for responses only. A response with the flag set is a data message, followed
       by one data flit of each half. Requests and snoops pass it through unchanged.
   * - [123:112]
     - Transaction ID
   * - [111:0]
     - Opcode, address and attributes. Passed through unchanged.

Sequence and replay
~~~~~~~~~~~~~~~~~~~

Headers and data flits count in an implicit 8-bit sequence. Idles and replay starts do not count. The
receiver keeps the expected sequence E, which is also the acknowledgement on ``tx_ack_sequence``.

.. list-table::
   :header-rows: 1

   * - Flit received
     - Receiving
     - Dropping (retry outstanding)
   * - Bad CRC or invalid kind
     - Retry request for E, enter drop state
     - Nothing
   * - Idle
     - Nothing
     - Nothing
   * - Header or data
     - Accepted, E advances. While a skip count is set, discarded and the count lowered instead.
     - Discarded
   * - Replay start, R = E
     - Resume (receiving)
     - Resume (receiving)
   * - Replay start, R behind E
     - Resume, and discard the next E - R counted flits (skip count)
     - Same
   * - Replay start, R ahead of E
     - Retry request for E, enter drop state
     - Retry request for E again

"Behind" and "ahead" compare R - E modulo 256 as a signed 8-bit number. In drop state a retry request is
repeated if no replay start with a good CRC arrives within 512 core cycles of the last one. A loss of
alignment, a lane overflow or a lane reset is handled like a bad flit: a retry request for E unless one
is already outstanding.

The transmitter must keep these rules, and the testbench's transmitter does:

- It sends a new counted flit s only while ``(s - ack) mod 256`` is at most 127, where ack is the last
  ``tx_ack_sequence`` it has seen. The sequence can then never wrap inside the window of a retry. The
  window applies to new flits only, and a replay is sent whatever the acknowledgement says.
- It keeps at most 64 data messages open (header sent, a data flit outstanding), and their transaction
  IDs are distinct.
- It keeps at most four data messages with exactly one half sent.
- It sends a header only while it holds a credit of its class and network, and a data message only while
  it also holds a data-line credit of its network.
- On a retry request for E it sends a replay start with R = E and then every flit from E on.
- While ``tx_link_ready`` is low it sends nothing that counts. When it rises, the transmitter has zeroed
  its credit counts, dropped its open messages and restarted its sequence at 0, and it begins with a
  replay start with R = 0.

Mesh ports (north)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mreq_valid``, ``mreq_ready``, ``mreq_data[319:0]``
     - out, in, out
     - Requests and snoops, one beat a message.
   * - ``mrsp_valid``, ``mrsp_ready``, ``mrsp_data[319:0]``
     - out, in, out
     - Responses. A data message is three beats (header, half 0, half 1) in consecutive transfers, with
       valid held high from the header beat to the last beat.

A beat transfers on a rising edge of ``core_clk`` with valid and ready both high. Once valid is high,
valid and data hold until the transfer. Input and output delays are 470 ps.

.. list-table::
   :header-rows: 1

   * - Beat bits
     - Field
   * - [319:316]
     - Beat kind: 1 header, 2 data half 0, 3 data half 1
   * - [315]
     - Last beat of the message
   * - [314:313]
     - Class
   * - [312]
     - Virtual network
   * - [311:300]
     - Transaction ID
   * - [299:256]
     - Zero
   * - [255:0]
     - Header beat: [127:0] the 128-bit header, [255:128] zero. Data beat: the 32 bytes of the half line,
       byte i of the half at bits [8i+7:8i].

Within one class and network, messages leave in arrival order. ``mreq`` takes turns round robin among
the four queues (request network 0 and 1, snoop network 0 and 1) that have a header waiting. ``mrsp``
takes turns between the two response networks. Turns are taken as headers leave their queues for the
port, which holds up to four messages on ``mreq`` and six on ``mrsp``. A data message whose line is not
yet complete waits at the head of its network's queue. A data message also waits for read staging, and
the other network may go ahead meanwhile. Requests never block responses, which have their own port.

Transmit-block port (west)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tx_credit_return[7:0]``
     - out
     - One-cycle pulse per returned credit. Bit 2c + n is class c and network n, with classes 0 request,
       1 snoop, 2 response and 3 data line.
   * - ``tx_retry_request``
     - out
     - One-cycle pulse asking for a replay from ``tx_retry_sequence``.
   * - ``tx_retry_sequence[7:0]``
     - out
     - Sequence to replay from. Holds from its pulse until the next one.
   * - ``tx_ack_sequence[7:0]``
     - out
     - Expected sequence E. Every counted flit before E has been accepted.
   * - ``tx_link_ready``
     - out
     - High while the link is up. Low in core reset and while the link is disabled or still draining.

All ``tx_`` outputs leave registers on ``core_clk``, with an output delay of 425 ps.

Credits
~~~~~~~

Credits follow the space-counting scheme of the ECLIPSE architecture (Philips Research, "Generic support:
synchronization"). The transmitter keeps a space count for each of the eight credit types, lowers it on
each send and raises it on each pulse. A credit is returned only after its entry is free, so a late
return never lets the transmitter overrun a region. A header queue entry frees when its header beat is
transferred. A data line frees when the last beat of its message is transferred.

For each type the block keeps a limit L, a count P of credits still to be returned and a count W of
credits withheld. While the link is up, ``transmitter count + in flight + occupied + P = L + W`` holds.

.. list-table::
   :header-rows: 1

   * - Event (link up)
     - Outcome
   * - ``tx_link_ready`` rises
     - P = L and W = 0 for every type
   * - Entry freed
     - If W > 0, W falls by 1. Otherwise P rises by 1.
   * - Limit lowered by d
     - P falls by min(d, P), then W rises by the rest
   * - Limit raised by d
     - W falls by min(d, W), then P rises by the rest
   * - P > 0 in a cycle
     - One pulse of that type, P falls by 1

At most one credit of a type is returned per cycle. Two returns of one type that fall in one cycle (an
entry freed while P is already counting, say) are both kept in P and leave in later cycles. A limit write
and an entry free of the same type in one cycle are both applied. While the link is down nothing is
returned, P and W are held at zero, and a limit write only sets L.

A data header dropped because the tracker is full returns its response credit and its data-line credit
at once, so the transmitter's counts stay balanced. A header of invalid class names no type and returns
nothing.

Register port (east)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request, asynchronous to ``core_clk``. Synchronized by two flops.
   * - ``reg_write``
     - in
     - 1 for a write. Held with the address and data.
   * - ``reg_addr[15:0]``
     - in
     - Byte address. Bits [1:0] are ignored.
   * - ``reg_wdata[31:0]``
     - in
     - Write data
   * - ``reg_ack``
     - out
     - Acknowledge, from a ``core_clk`` register
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high

The handshake has four phases. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then
raises ``reg_req``, holding all three until ``reg_ack`` rises. The block makes the access and raises
``reg_ack``. The requester lowers ``reg_req`` and the block then lowers ``reg_ack``. A request, the first
after power-up included, starts only while ``reg_ack`` is low. A write takes effect in the core cycle
before ``reg_ack`` rises. Its order against traffic in that cycle is free, except as the credit table
above states. Reads of an unmapped address return zero and writes to one are ignored.

A core reset acts on the handshake according to its phase:

.. list-table::
   :header-rows: 1

   * - Phase at the reset
     - Outcome
   * - ``reg_req`` raised and not yet answered, or raised during the reset
     - The request is held off and made after the reset with the pins held for it. An access begun
       before the reset is made again, its first effect having been cleared by the reset.
   * - Answered, ``reg_req`` still high
     - ``reg_ack`` stays high while ``reg_req`` stays high and falls only once the block has seen
       ``reg_req`` low. The request is not made again.
   * - ``reg_req`` lowered, ``reg_ack`` still high
     - ``reg_ack`` falls at the first ``core_clk`` edge at which the block sees ``reg_req`` low (the
       synchronizer takes two edges).
   * - Idle
     - ``reg_ack`` stays low.

At power-up, before ``core_clk`` runs, ``reg_ack`` shows its start state (unknown). It goes low at the
first ``core_clk`` edge at which the block sees ``reg_req`` low.

Registers
~~~~~~~~~

Bits outside the fields read 0 and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - LINK_CONTROL
     - RW
     - 0x1
     - [0] enable
   * - 0x0004
     - LINK_STATUS
     - RO
     - 
     - [0] ``tx_link_ready``. [1] lanes aligned. [2] retry outstanding, also while the link is down and
       until the first replay start after a rise. [6:3] lane flush in progress, one bit a lane. [15:8]
       expected sequence E. [22:16] open data messages in the tracker (0 to 64).
   * - 0x0008
     - ERROR
     - RW1C
     - 0x0
     - Sticky, cleared by writing 1. [0] register write refused. [1] data header with the tracker full,
       dropped. [2] data flit matching no open message, dropped. [3] lane overflow. [4] alignment lost.
       [5] header of invalid class, dropped. [6] bad CRC or invalid kind seen. [3] is set by an overflow
       while aligned. A restart of the marker search sets none. A lane reset or a marker missing on some
       lanes sets [4] and may set [3]. A marker missing on every lane sets [6]. [6] is set by every bad
       flit, in drop state too.
   * - 0x000C
     - LANE_MAP
     - RW
     - 0xE4
     - [2n+1:2n] physical lane that supplies logical lane n
   * - 0x0010
     - REQ_SPLIT
     - RW
     - 64
     - [7:0] request queue entries for network 0 (0 to 128). Network 1 has the rest.
   * - 0x0014
     - SNP_SPLIT
     - RW
     - 64
     - [7:0] snoop queue entries for network 0
   * - 0x0018
     - RSP_SPLIT
     - RW
     - 64
     - [7:0] response queue entries for network 0
   * - 0x0020 + 4t
     - CREDIT_LIMIT t
     - RW
     - 64 (t < 6), 128 (t = 6, 7)
     - [8:0] limit L of credit type t (t = 2c + n, as on ``tx_credit_return``)
   * - 0x0040 + 4t
     - CREDIT_WITHHELD t
     - RO
     - 
     - [8:0] withheld count W of type t

Refused writes
~~~~~~~~~~~~~~

A refused write leaves the register as it was and sets ERROR[0]. It is still acknowledged.

.. list-table::
   :header-rows: 1

   * - Register
     - Refused when
   * - LANE_MAP
     - LINK_CONTROL.enable is 1
   * - REQ_SPLIT, SNP_SPLIT, RSP_SPLIT
     - The value exceeds 128, either region of that queue holds a header not yet moved to its mesh port
       (the port holds up to four headers on ``mreq`` and six on ``mrsp``), either network's W is not
       zero, or either network's limit exceeds its new region
   * - CREDIT_LIMIT, queue types
     - The new limit exceeds the region of its class and network
   * - CREDIT_LIMIT, data line
     - After the write, (L + W) of network 0 plus (L + W) of network 1 would exceed 256

Link enable and disable
~~~~~~~~~~~~~~~~~~~~~~~

Writing LINK_CONTROL.enable = 0 lowers ``tx_link_ready`` at once. While the link is down every flit is
ignored. A message whose flits all count before the final E drains to the mesh ports as usual. Every
other is discarded. Its tracker entry and line slot are freed, and its response header is discarded when
it reaches the head of its queue.

After enable returns to 1, ``tx_link_ready`` rises only once every header queue, the tracker, the data
buffer and the output buffers are empty, and no earlier than 512 core cycles after it fell.
``tx_link_ready`` rises within two cycles once these conditions hold. The same minimum low time of 512
cycles applies after core reset. It is longer than a round trip through the transmit block and the
return link, so no replay start sent in the last link-up period can reach the receiver after the rise.
The receiver then expects a replay start with R = 0 and returns every limit as credits. No retry request
is pulsed at the rise. The first comes 512 cycles after it unless the replay start has been taken.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears queues, tracker, data buffer state, credits, sequence and registers. ``mreq_valid`` and
       ``mrsp_valid`` go low at once. ``tx_credit_return``, ``tx_retry_request`` and ``tx_link_ready`` go
       low at the first ``core_clk`` edge of the reset. ``reg_ack`` behaves as given under Register port.
       No transfer is taken. Starts a flush of each lane buffer. The core leaves reset on its own,
       whatever the lanes do. Each lane stays out of alignment until its flush is acknowledged by that
       lane's domain.
   * - ``rx_rst_nN``
     - Flushes lane N's buffer and drops its words. The core sees the lane reset from its assertion,
       whether or not ``rx_clkN`` runs. It loses alignment on every lane, discards any partial flit, and
       recovers by realignment and replay. Queued messages and credits are not touched.

A flush holds both sides of the lane buffer at pointer zero until each side has seen the other released
through its synchronizer, so no stale word reaches a flit. An access on any port in the first cycle after
a reset ends is treated as in any other cycle.

Scan (east)
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - Test mode. Bypasses the reset synchronizers.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs: chains 0 to 3 are lanes 0 to 3, chains 4 to 7 are ``core_clk``
   * - ``scan_out[7:0]``
     - out
     - Chain outputs. Tied low until the chains are stitched.

Both ``scan_en`` and ``scan_mode`` must be low in functional mode.
