cni_rx plan
===========

``cni_rx`` is the receive side of one socket-to-socket coherent link, built as one flat level in ASAP7
with ``core_clk`` at 1.0625 GHz (941 ps) at SS, 0.63 V and 100 C. Four lane front ends capture 64-bit
words on their recovered clocks and pass them through elastic buffers into ``core_clk``. From there one
flit a core cycle goes through alignment, lane map, descrambling, CRC and sequence checks, and steering
into three header queues and a 256-line data buffer. Two mesh ports send the messages north. Credits,
retry requests and the acknowledgement go west to the link transmit block.

Ports, registers and the outcome of every request are given in the cni_rx interface. These notes derive
the sizes and margins behind it and give the clocking, floorplan and closure plan.

We keep one flat level. A lane front end is about 1,900 cells, too small to harden, and a flat run lets
each lane's synchronizers sit in a placement region at its own pins, where a hierarchy would put the Gray
buses across a partition edge.

Units
-----

Nothing after the elastic buffers can stall. The link cannot be held off, so every unit takes a flit
every cycle, and the only back-pressure in the block runs from the mesh ports into the queues and the
data buffer, where credits bound it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Clock
     - Function
   * - ``lane_front_end`` (x4)
     - rx and core
     - Capture register, elastic buffer of ``ELASTIC_DEPTH`` x 65 bits, Gray write pointer, flush
       handshake, one-word prefetch read register in ``core_clk``
   * - ``deskew``
     - core
     - Marker search and lockstep take from the four read registers, alignment, overflow and loss of
       alignment
   * - ``lane_map``
     - core
     - 4x4 crossbar from physical to logical lanes by LANE_MAP
   * - ``descrambler``
     - core
     - 58-bit additive scrambler per logical lane, 64 steps a cycle, reseeded at each marker
   * - ``flit_check``
     - core
     - CRC-16 over flit bits [239:0] and kind decode
   * - ``link_control``
     - core
     - Check register, expected sequence E, drop state, skip count, retry request and time-out,
       ``tx_ack_sequence``
   * - ``class_steering``
     - core
     - Headers to their queue by class and network, data flits to the tracker
   * - ``header_queue`` (x3)
     - core
     - Two ``regfile_128x64`` as two circular regions split by register, read staging. The response
       queue keeps data flag, slot and swap bit beside each entry
   * - ``tracker``
     - core
     - 64 open data messages, 64-way ID match and slot select in one cycle
   * - ``data_buffer``
     - core
     - Four ``sram_256x128`` in two pairs, free-slot bitmap, half-line flags, read staging by pair
   * - ``credit_control``
     - core
     - L, P and W of the eight credit types, credit pulses, ``tx_link_ready``
   * - ``mesh_port`` (x2)
     - core
     - Round-robin arbitration, message atomicity, output buffer of at least three beats ahead of an
       output register on the free clock
   * - ``register_port``
     - core
     - Four-phase handshake into ``core_clk``
   * - ``config_registers``
     - core
     - Register map, refused writes, error bits
   * - ``sync_bit``
     - receiving
     - Two-flop synchronizer
   * - ``reset_sync``
     - own
     - Two DFFASRHQNx1 cells, asynchronous assert, bypassed by ``scan_mode``
   * - ``clock_gate``
     - any
     - ICGx1 with its test enable on ``scan_en``
   * - ``regfile_128x64``, ``sram_256x128``
     - core
     - Wrappers of ``fakeregfile_128x64`` and ``fakeram_256x128``
   * - ``cni_rx``
     - all
     - Top level. ``scan_out`` is tied low until the chains are stitched

Cell counts
-----------

The estimates come from the architecture. The measured column is the ORFS synthesis at the slow corner
of 2026-12-20 08:15 on the RTL with the check register, and the placed figures are from the global
placement run of 08:44. Per-unit figures are generic-cell estimates of the unit alone, taken for the
three largest units only.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Unit
     - Estimate (cells)
     - Measured, first synthesis
   * - ``lane_front_end`` x4 at depth 10
     - 4 x 1,900
     - not measured
   * - ``deskew``
     - 500
     - not measured
   * - ``lane_map``, ``descrambler``
     - 2,500
     - not measured
   * - ``flit_check``, ``link_control``
     - 2,500
     - not measured
   * - ``class_steering``
     - 1,000
     - not measured
   * - ``header_queue`` x3
     - 3 x 800 + 1,500
     - response queue about 5,600
   * - ``tracker``
     - 12,000
     - about 14,500, 6,100 flops
   * - ``data_buffer``
     - 5,000
     - about 8,200
   * - ``credit_control``
     - 1,200
     - not measured
   * - ``mesh_port`` x2
     - 2 x 2,500
     - not measured
   * - ``register_port``, ``config_registers``
     - 900
     - not measured
   * - Total synthesized, before tree and repair
     - about 57,000 (architecture: 42,000)
     - 56,783 with the ten macros
   * - Flops
     - about 18,000
     - 17,331 (12 of them DFFASRHQNx1 in reset synchronizers), plus 257 ICGx1 clock gates
   * - Synthesized area
     - 8,800 um2 of standard cells
     - 16,194 um2, of which 7,150 um2 macros (about 9,044 um2 of standard cells)
   * - Placed instances, before clock tree and hold repair
     - about 62,000 (architecture: 50,000)
     - 61,476 with 3,503 tap cells
   * - Core outline
     - 261 x 119 um
     - 275.2 x 123.1 um, 52.01% utilization, aspect 2.235

The design is larger than the architecture planned. ``ELASTIC_DEPTH`` is 10, the only depth that holds
four lane cycles of skew, and the tracker, data buffer and response queue all come out above their
estimates. We therefore plan on about 57,000 synthesized cells and about 62,000 placed instances before
clock tree and hold repair.

The tracker is the largest unit, and its 64 x 64-bit residual store dominates it. The residual of each
entry holds the line bytes that come with the header, which is what lets every data flit write whole
bank words without masks.

Pipeline and latency
--------------------

Core cycles from a lane pin to the header queue write, with lanes aligned and no contention. The two
lane stages are counted at the slow lane period (1.0003 ns, 1.06 core cycles).

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Stage
     - Clock
     - Core cycles
   * - Pin to capture register
     - rx
     - 1.06
   * - Capture to elastic entry and Gray write pointer
     - rx
     - 1.06
   * - Write pointer synchronizer (two flops, sampling phase 0 to 1)
     - core
     - up to 3
   * - Load into the lane's read register
     - core
     - 1
   * - Lockstep take, lane map, descramble, flit register
     - core
     - 1
   * - CRC check, check register
     - core
     - 1
   * - Sequence and drop state, ``link_control`` output register
     - core
     - 1
   * - Steering, queue write register, tracker match for data
     - core
     - 1
   * - Header queue SRAM write
     - core
     - 1
   * - **Total**
     -
     - **11.1 of at most 15**

The check register holds the CRC result and its flit ahead of the replay table. Without it the CRC tree
and the table missed 941 ps at placement by 104 ps (22 levels from the flit register to
``tx_retry_sequence``), and it costs one core cycle. Measured from the lane pin to the ``link_control``
output register, a flit takes 7.13 to 8.13 core cycles (6.13 to 7.13 before the check register).

The remaining margin of about four cycles can take a register stage where placement demands one, but
never inside the loop from elastic write to read register, which sets the buffer depth below. An added
stage goes into this table.

``make latency`` measures the figure in a zero-delay simulation of the RTL, over 48 phases of the lane
clock against core_clk, counting core edges from the first edge after the words reach the pins to the
edge that writes the header SRAM. It gives 9 or 10 cycles (9.10 to 10.08 counted from the pins). The
table's 11.1 also allows for a 600 ps pointer bus and the synchronizer's worst sampling phase, which a
zero-delay simulation does not show.

Elastic buffer
--------------

Each lane writes one 65-bit entry (the word and a marker flag) per lane cycle. The entries reach only the
lane's one-word prefetch read register, which loads the next entry once the synchronized write pointer
shows it. Deskew decides from the four read registers and takes them in lockstep once all four hold a
word. Pointers count modulo 2 x ``ELASTIC_DEPTH`` (5 bits at depth 10) in the middle section of the
reflected Gray code, so the wrap also changes a single bit.

Depth against skew
~~~~~~~~~~~~~~~~~~

For the latest lane, the time from an entry's write to its read register's load edge is at most four
core periods, 3.76 ns:

- the pointer reaches the first synchronizer flop within the 600 ps bound and is sampled within one core
  period of that, by 1.54 ns,
- the second flop adds a period, 2.48 ns,
- the load into the read register adds a period, 3.42 ns.

We keep four periods (3.76 ns) as the bound, which leaves 0.34 ns for setup and the metastability window.

The earliest lane wrote its word of the same flit earlier by up to S lane cycles of skew plus one lane
cycle of phase, because the recovered clocks have independent phases. That word waits in its read
register, and the lane loads its next word one core period after the last lane's load. The next word is
one lane cycle later in its own stream, so its entry is rewritten ``ELASTIC_DEPTH`` + 1 lane cycles after
the early word was written, and that must come after the load edge::

   (S + 1) x T_lane + 3.76 ns + 0.94 ns  <  (ELASTIC_DEPTH + 1) x T_lane

At the short lane period (0.9997 ns, +300 ppm) this gives S < ``ELASTIC_DEPTH`` - 4.70, so the tolerated
skew is ``ELASTIC_DEPTH`` - 5 lane cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Depth
     - Life of the next word
     - Tolerated skew
     - Margin at four lane cycles (needs 9.70 ns)
   * - 6
     - 7.00 ns
     - 1
     - -2.70 ns, fails
   * - 8
     - 9.00 ns
     - 3
     - -0.70 ns, fails
   * - 10
     - 11.00 ns
     - 5
     - +1.30 ns

Depth 10 is the only value from 6 to 10 that holds the four lane cycles that the testbench shows. Every
register stage added inside the loop costs one lane cycle of tolerated skew, so the loop gets none.

All four lanes recover one transmitter clock and share its offset, so the skew between lanes does not
drift between markers. The offset enters only through the lane period above, 0.3 ps a cycle. The core
reads faster than any lane writes (1.0625 GHz against at most 1.0003 GHz), so the buffers stay near
empty and the read side idles about one core cycle in 17.

Overflow detection
~~~~~~~~~~~~~~~~~~

The core judges overflow, not the lane. In each load cycle it takes, for each lane, the distance n from
the read pointer to the synchronized write pointer. An entry is loaded into the read register safely
while n is at most ``ELASTIC_DEPTH`` - 3. The word after those n was then written less than 2.82 ns
before the load edge, and the entry being loaded is rewritten ``ELASTIC_DEPTH`` - n lane cycles (at
least 3 x 0.9997 ns) after that word.

- The core raises ``lane_overflow`` at n >= ``ELASTIC_DEPTH`` - 2 (8 at depth 10). The flag is
  registered and travels with the loaded word. The lane's word order is then unknown, so alignment is
  dropped, and the replay rule treats it as a bad flit.
- In legal operation the distance is at most S + 2. It can reach S + 3 when the pointer flight times of
  two lanes differ by more than about 40 ps (the 59 ps by which a lane period exceeds a core period, less
  setup), because the lanes' pointers are then sampled up to one core period plus that difference apart.
- At four lane cycles the distance is at most 7 once the buffers have drained after a realignment, below
  the threshold, so the check never fires on the skew that we must tolerate. The lane-side testbenches
  reached at most 7 (S + 2) in legal runs. At five it can fire unless the four write-pointer buses have
  matched flight times, which identical lane regions give and the Gray bus script reports. The figure we
  guarantee at depth 10 is four lane cycles.
- During the marker search a lane that has found its marker holds it in its read register until every
  lane has one. A distance of ``ELASTIC_DEPTH`` - 2 while it waits restarts the search.

A check in the lane would see the read pointer only through a synchronizer, up to three entries late.
It would have to fire three entries early and stop the link from about two cycles of skew. The lane then
needs nothing from the core but the flush request, so the read pointer is not sent back.

Credits and buffer accounting
-----------------------------

We follow the space-counting scheme of the ECLIPSE architecture (Philips Research, "Generic support:
synchronization"). Each header queue region and the pool of line slots is a shared circular buffer in
the sense of "Task level interface: communication through streams". The transmitter plays the producer
and keeps a local space count for each of the eight credit types, lowering it on each send. We play the
consumer, and a pulse on ``tx_credit_return`` is the message that raises the producer's count once room
is freed. Each side updates its own count locally, and the delay of the message never affects
correctness.

Invariant
~~~~~~~~~

For each credit type, while the link is up::

   count + in flight + occupied + P = L + W

- count is the transmitter's space count,
- in flight counts the type's flits on the way to us and its credit pulses on the way back,
- occupied counts entries or line slots that hold a message, including headers in the steering and
  write stages,
- L, P and W are the limit, the credits still to be returned and the withheld credits, as in the cni_rx
  interface, "Credits".

A send moves one unit from count to in flight, an arrival from in flight to occupied, a free from
occupied to P (or, while W > 0, removes one from each side), a pulse from P to in flight, and its arrival
from in flight to count. Every event keeps the sum.

The region is never overrun, because count + in flight + occupied <= L + W <= region. L is held to the
region by refusal, and L + W never grows past it (below). A late pulse only keeps the transmitter's count
below what it could be, which is why late returns are safe. For the same reason a credit is returned only
after its entry is free, never when the header is read.

The ECLIPSE scheme assumes a buffer size that is fixed while a stream runs. Ours changes under traffic,
which P and W cover, and the link restarts, which ``tx_link_ready`` covers.

Lowered and raised limits
~~~~~~~~~~~~~~~~~~~~~~~~~

- A limit lowered by d first cancels min(d, P) credits not yet returned and withholds the rest. L + W
  falls or stays, and credits never leave only to be withheld again. P is taken after that cycle's
  pulse, so the cancel is min(d, P - 1) when a pulse leaves in the write cycle. P and W are therefore
  never both non-zero.
- A limit raised by d first cancels min(d, W) withheld credits and returns the rest. If W was at least d,
  L + W is unchanged. Otherwise W becomes 0 and L + W is the new L, which the refusal rule holds to the
  region.
- Case from the second review: L = 64 with all 64 credits at the transmitter. Lowering to 32 withholds
  32. Raising back to 64 before any entry frees used to return 32 more, and 96 credits met 64 entries.
  The raise now cancels the 32 withheld credits and returns none.
- Data-line credits share the 256 slots between the networks. The refusal rule therefore holds the sum of
  L + W over both networks to 256, and a data header always finds a free slot. For the written network
  it counts max(new L, old L + W), and for the other network its L + W.

Split changes
~~~~~~~~~~~~~

A split write moves both region bases of one queue, so it is taken only while neither region holds a
header not yet moved to its mesh port, W is zero on both networks and neither limit exceeds its new
region. Headers held in the mesh port stay occupied until their header beat is transferred, so
count + in flight <= L - P <= new region, and headers still on the link fit the new region. Headers
already in the ``link_control`` output register and the steering and write stages count as occupied,
because their write addresses were taken from the old pointers.

The last condition answers the second review's case of a split moved from 64 to 32 with empty regions
and a limit of 64, which left 64 credits for 32 entries.

The split write resets the region pointers in the same cycle whose occupancy the refusal read. With a
split of 128 the network-1 region is empty, so the region pointers are 8 bits wide. Register accesses
are at least two core cycles apart, which the four-phase handshake guarantees.

Withheld credits clear only as entries free, so on an idle link a split can stay refused. The dependable
order is to disable the link, lower the limits to fit the new regions, write the split until it is
taken (ERROR[0] shows a refusal), raise the limits and enable the link.

Link restart
~~~~~~~~~~~~

- While ``tx_link_ready`` is low every flit is ignored, ``tx_credit_return`` stays low, and P and W stay
  at zero. A message whose flits all count before the final E drains, and every other is discarded.
- A data flit taken in the last cycle with ``tx_link_ready`` high is matched in the first low cycle and
  completes its line one cycle later. The response queue waits for that before it discards an incomplete
  head. A data header taken in that last cycle gets no tracker entry and is discarded at the head of its
  queue.
- Open data messages free their tracker entries at the end of the first low cycle, and their line slots
  when their headers are discarded at the head of the response queue.
- ``tx_link_ready`` rises only when ``LINK_CONTROL.enable`` is 1 and every queue, the queue write
  register, the tracker, the data buffer, the output buffers and the pipeline are empty. At the rise
  count, in flight and occupied are all zero, P = L and W = 0, so the invariant starts true.
- Case from the second review: 40 headers wait in a 64-entry region behind a stalled ``mreq_ready`` when
  the link is disabled and enabled again. Rising at once and returning the full limit gave 64 credits
  against 24 free entries. A response header whose data the transmitter had dropped also stayed at the
  head of its queue for ever and blocked its network.
- The transmit block must carry our credit pulses and the link-ready state to the far side in the order
  in which they leave us, so that no pulse sent after the rise is cleared with the old counts.

A header of invalid class and a data header that finds the tracker full are dropped and set their ERROR
bits. Both cases break the transmitter's rules. The dropped data header's response and data-line
credits are returned at once, so the transmitter's counts stay balanced. A header of invalid class names
no type and returns nothing, and the transmitter's counts stay short until the link restarts.

The transmitter keeps the transaction IDs of its open data messages distinct, because the tracker
matches data flits by ID alone.

``tx_link_ready`` stays low for at least 512 core cycles (482 ns) after every fall and after core reset.
In the link_replay model a disable and enable within a round trip let a stale replay start and message 0
be taken as the start of the new link-up period (2,252 states). A 9-bit low-time counter in the credit
control enforces the minimum, and the bench checks it on every rise.

Data buffer
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Organisation
   * - Banks
     - Four ``fakeram_256x128``, single port. Line slot s is word s of every bank
   * - Pairs
     - Pair 0 is banks {0, 2}, pair 1 is banks {1, 3}
   * - Half h of a slot with swap bit w
     - Stored in pair h ^ w, bytes 0 to 15 of the half in the lower bank (0 or 1), bytes 16 to 31 in the
       upper (2 or 3)
   * - Half 0
     - Flit line bytes 0 to 27, then residual[31:0] as bytes 28 to 31
   * - Half 1
     - Flit line bytes 32 to 59, then residual[63:32] as bytes 60 to 63
   * - Swap bit
     - Alternates in allocation order, kept with the tracker entry and beside the response queue entry
   * - State
     - Free-slot bitmap of 256 bits, two half-complete flags per slot

A data flit writes its half line as two 128-bit words into one pair, with no mask and no
read-modify-write. The tracker's ID match and slot select take the flit's cycle, as the requirements
ask. Their result, the pair's write enable and the half line are registered beside each pair, and the
banks are written in the next cycle. A cycle therefore writes at most one pair, and reads use the other.
Writes always win a bank, because the link cannot wait. Since the registered write still wins its pair,
a staging read of a line never comes ahead of the line's last write. The staging push and the discard
release from the response queue are registered at the data buffer's edge too, and take effect one cycle
later. The staging space counts a push still in its register.

Runs of writes to one pair
~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter keeps at most four data messages with exactly one half sent. The two halves of a message
lie in different pairs, so in a run of writes to one pair no message gets both. Each write in the run
either completes a message that was half sent when the run began (at most four) or starts one that stays
half sent (at most four), and a run holds at most eight writes.

Without the rule, a legal order (half 0 of every message with swap 0 among half 1 of every message with
swap 1) writes pair 0 for as long as 64 open messages last. Reads of pair 0 stop for that time and the
output falls below half rate. That is the second review's case.

The swap bit makes the common grouped order (all halves 0, then all halves 1) alternate pairs. The
four-message rule bounds the worst case with or without it.

Read rate
~~~~~~~~~

- ``mrsp`` sends a data message as three beats back to back, so data beats fill at most two thirds of its
  cycles. Each message needs one half from each pair, so each pair must supply at most one third of a
  half line a cycle.
- Each message also writes one half into each pair. Over any window a pair is written in at most a third
  of the cycles, give or take the four half-sent messages at the window's edges, and is free for reads in
  at least two thirds, twice what it must supply.
- In every cycle at least one pair can be read, and both in cycles without a data write. Reading by pair
  gives at least one half line a cycle against the two thirds that the fastest data stream needs.

The staging covers the one short-term gap, a run of eight writes to one pair. In eight cycles the port
sends at most three beats from that pair (one a message, one message every three cycles), and the first
read after the run returns a cycle later. Each pair's staging therefore holds at least four half lines,
read ahead for the messages at the heads of the two response networks.

The response queue keeps the data flag, slot and swap bit beside each entry (128 x 10 flops), so the
tracker entry frees in the match cycle of the second half and a header in the next cycle can take it.
The pipeline model confirms the match cycle: a free one cycle later gives a false tracker full (76,092
states).

Replay and the acknowledgement window
-------------------------------------

The replay rules are the table in the cni_rx interface, "Sequence and replay". They give go-back-N with
one retry outstanding:

- A bad flit raises a retry for E and enters drop state. Further bad flits in drop state raise nothing,
  so one gap never yields two retries, whether it comes from CRC errors, loss of alignment, an overflow
  or a lane reset.
- Drop state ends only at a replay start with a good CRC. A replay start whose own CRC fails is a bad
  flit and leaves the receiver dropping until the time-out repeats the request.
- R = E resumes. R behind E resumes and skips E - R counted flits, which covers a replay that arrives
  twice after a repeated request. Every good replay start that resumes sets the skip count to E - R and
  replaces any count left over, and entering drop state clears it.
- R ahead of E asks for E again. A conforming transmitter never reaches this row, and we keep it as a
  safeguard.
- With the skip count a second retry from drop state would be harmless. We keep one retry outstanding
  to save link traffic.
- The time-out of 512 core cycles (482 ns) must be longer than the round trip through the transmit
  block and the link, which is a condition on both.

Only headers and data flits count in the sequence. Idles do not, so a lost idle never needs a replay and
idles sent while the transmitter waits for acknowledgements use no sequence numbers.

The sequence is 8 bits, and a flit a nanosecond wraps it in 256 ns. A lane outage lasts longer than
that, because realignment waits for the next marker (up to 512 lane cycles) after the flush. In the
second review's case the transmitter sent on through the outage, so a replay from flit 10 could start at
flit 266 and lose 256 flits without a trace.

``tx_ack_sequence`` carries E, and the transmitter sends a new counted flit only while it is at most 127
ahead of the last acknowledgement it has seen. No counted flit is then more than 127 ahead of E, and
during an outage the transmitter stops after the window and sends idles. The window applies to new flits
only, and a replay is sent whatever ``tx_ack_sequence`` says. 127 is the largest safe window, because a
replay start can then trail E by at most 128.

A replay starts at a sequence that E once had. A repeated request can name one that the transmitter has
since seen acknowledged and no longer holds. If the transmitter serves such a request from that
acknowledgement instead (a replay start with R equal to it), every R and every replayed flit lies within
128 behind E, so the signed 8-bit compare of R - E never aliases and the skip count discards what was
already taken. While the acknowledgement it has seen is not past the requested sequence, this is the
replay from R = E that the cni_rx interface asks for.

E leaves on ``tx_ack_sequence`` from the ``link_control`` output register, 7.13 to 8.13 core cycles
(at most 7.7 ns) after the flit's last lane pin. The window allows full rate while the whole
acknowledgement round trip, through the transmit block and the return link, stays under about 127 ns.
In the first cycle with ``tx_link_ready`` low, ``tx_ack_sequence`` still shows the final E, and 0 from the
next cycle until the link is up again.

Both Murphi models of ``make model`` pass: link_replay (4,200,160 states, about 100 s) and
receive_pipeline (10,176,724 states, about 115 s). Each catches its planted faults. The rules in this
section and under "Credits and buffer accounting" are the ones the models check.

Resets
------

Each reset is asserted asynchronously and released through its own ``reset_sync``. Inside a domain all
flops use a synchronous reset from that synchronizer, because no ASAP7 scan flop has an asynchronous
reset. The one exception is each lane's reset level, which is set at the assertion of ``rx_rst_nN``
(flush handshake below).

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset alone
     - In its own domain
     - Elsewhere
     - Ports
   * - ``core_rst_n``
     - Clears queues, tracker, slot bitmap and flags, credit state, sequence state and registers. Leaves
       reset two core cycles after release, whatever the lanes do
     - Raises every lane's flush request and holds each one until that lane acknowledges. A lane still
       flushing (LINK_STATUS[6:3]) keeps the link from aligning, and nothing else waits for it
     - ``mreq_valid`` and ``mrsp_valid`` low at once. ``tx_credit_return``, ``tx_retry_request`` and
       ``tx_link_ready`` low from the first ``core_clk`` edge. ``reg_ack`` as in the cni_rx interface,
       "Register port". No mesh ``ready`` is taken, and a request on ``reg_req`` is held off
   * - ``rx_rst_nN``
     - Lane N stops writing and drops its words. Its write pointer is held, not cleared
     - The core drops alignment on every lane, discards any partial flit, flushes lane N and asks for a
       retry of E unless one is outstanding. Queues, tracker, credits and registers are untouched
     - Lane N's words are not taken

The lane flush is a four-phase handshake on two level signals, each through a two-flop synchronizer:

1. The core raises the lane's flush request and stops using its write pointer. A core reset raises it
   for every lane, and a lane reset raises it for that lane. The lane sets its reset level at the
   assertion of ``rx_rst_nN``, without an ``rx_clkN`` edge, and the core takes it through a
   ``sync_bit``. The core therefore sees the lane reset from its assertion, whether or not the lane
   clock runs. With the clock stopped at the reset, the flush still shows in LINK_STATUS[6:3], and the
   core loses alignment through it (ERROR[4]) and asks for a retry, as with the clock running.
2. Once out of reset and seeing the request, the lane stops writing, sets its write pointer to zero, and
   a cycle later raises its acknowledgement.
3. On the acknowledgement the core sets its read pointer to zero and lowers the request.
4. The lane lowers the acknowledgement and resumes writing. The core uses the write pointer again once
   it sees the acknowledgement low.

A Gray pointer is never cleared by a reset edge, because a reset of 1011 to 0000 changes three bits at
once and the other side could sample a value that neither side held. It goes to zero only in phase 2,
while the core ignores it. Entries are not cleared, and the core reads only entries written after the
flush, so no stale word reaches a flit.

The second review found two faults in the first scheme. A core reset stretched until every lane had
answered hung the boot when a lane had no recovered clock yet (lane 2, say). A fixed stretch instead
could end before a late lane saw it and leave that lane with a stale write pointer. Now the core
leaves reset alone, the request waits as long as the lane needs, and only that lane's buffer and
alignment stay inactive, which LINK_STATUS shows and test=paused_clock covers.

After a core reset ``LINK_CONTROL.enable`` is 1, and the block is empty, so ``tx_link_ready`` rises once
its minimum low time of 512 cycles has passed. Every limit is then returned at one pulse a cycle per
type, and the receiver waits for a replay start with R = 0. It asks for one 512 cycles after the rise and
every 512 cycles after that until one is taken. After a lane reset the lane rejoins at the next marker
and the replay rule recovers what was lost. A request on any port in the first cycle after a reset ends
is taken as in any other cycle.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - 941 ps
     - 4.0 ns
     - Everything after the elastic entries, the read registers and core-side synchronizers included, and
       all SRAMs (``rclk``, ``wclk`` and ``clk`` on ``core_clk``)
   * - ``rx_clk0`` to ``rx_clk3``
     - 999.7 ps
     - 4.0 ns
     - The lane's capture register, elastic entries, write pointer and lane-side synchronizers, about 730
       flops a lane at depth 10

Setup uncertainty is 28 ps on ``core_clk`` and 30 ps on each rx clock, hold uncertainty 8 ps. Each
domain's tree has at most 80 ps of skew and 350 ps of insertion. Every register, port registers and lane
capture flops included, hangs on the same leaf, branch and trunk structure. Port registers are held
within the port skew about their domain's mean arrival (47.05 ps on ``core_clk``).

Clock tree
~~~~~~~~~~

Every clock is built by our own script (``flow/clock_trunk.tcl``), and the tree builder builds
nothing. The structure is the same for gated and free registers:

- Leaf drivers. Each clock gate is split into copies of at most 24 registers spanning at most 24 um
  (``flow/gate_clones.tcl``), each placed at the centre of its registers and sharing the gate's clock,
  enable and test enable. Free registers are grouped by location the same way, and each group gets a
  clock buffer at its centre. Each SRAM clock pin gets a BUFx12 beside it. Gate copies and
  leaf buffers are sized from a short list (ICGx3 to ICGx8DC, BUFx4f to BUFx16f) to a delay of 45 ps
  under 50 ps of slew at SS, so that gated and free registers see the same leaf delay.
- Branch buffers (BUFx16f), each over at most eight leaf drivers grouped by location.
- ``core_clk``'s trunk is an X-tree of BUFx24 from a buffer at the core's centre, which the port drives
  directly. Each of its three levels has a buffer at the centre of each quarter that holds sinks, so the
  wires of a level are equally long. Each last-level buffer is a tap over the branch buffers of its
  quarter, and a dense quarter gets several taps side by side, at most four branches each. Each lane
  clock has a root buffer at its pin and two quarter levels over its eight branches.
- Delay buffers (BUFx4, about 25 ps each) ahead of every branch that reaches its registers earlier than
  the latest branch, measured on placement parasitics with clock wires at M5's resistance.

Every path from a clock pin then passes the same number of stages. Clock nets are routed on M4 to M6
(``flow/global_route.tcl``), and the trunk nets carry a non-default rule of double spacing, and double
width on M5, where the width table allows it. The scan chains are then stitched again by clock leaf and
macro column (``flow/post_cts.tcl``), and a step of its own (``flow/cts_repair.tcl``) reads the
constraints with the tree built and repairs slew, capacitance, setup and hold at both corners.
The tree is built and repaired in LVT. On the routed database, every buffer and gate of ``core_clk``'s
tree takes its SLVT twin before the setup swaps (``flow/vt_swap.tcl``), which brings its insertion from
365.6 to 316.2 ps and its skew from 80.1 to 68.9 ps at SS (runs release-7 and release-8). The lane
trees stay LVT.

The tree builder, which the flow used up to signoff-4, treated each clock gate as a macro sink and built
a second tree under it, and balanced gated against free registers only by stacking buffers on the free
ones. Its best form, with gate copies, still had six levels to the gates, and signoff-4 measured
439.3 ps of insertion and 122.7 ps of skew at SS on ``core_clk`` (runs cts-1 to cts-5). The structure
above and its figures are in run cts-6.

The clocks are asynchronous to one another. Every crossing keeps a bound
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``), and no clock group removes it.

.. list-table::
   :header-rows: 1
   :widths: 30 16 34 20

   * - Crossing
     - Direction
     - Scheme
     - Bound
   * - Write pointer of each lane (four buses), 5 bits modulo 2 x ``ELASTIC_DEPTH``
     - rx to core
     - Gray, two-flop synchronizer in the lane region
     - 600 ps, bit skew 120 ps at the first flop
   * - Elastic entries, 65 bits x depth
     - rx to core
     - Loaded only into the lane's read register, once the synchronized write pointer shows them
     - 600 ps
   * - ``lane_reset``, ``flush_ack``, one each a lane
     - rx to core
     - Level, ``sync_bit`` each
     - 600 ps
   * - ``flush_request``, one a lane
     - core to rx
     - Level, ``sync_bit``
     - 600 ps
   * - ``reg_req``
     - in to core
     - ``sync_bit``
     - 600 ps
   * - ``reg_addr``, ``reg_write``, ``reg_wdata``
     - in to core
     - Held by the requester, qualified by the synchronized request
     - 600 ps
   * - ``reg_ack``, ``reg_rdata``
     - core to out
     - Registers. ``reg_rdata`` is stable while ``reg_ack`` is high
     - 600 ps
   * - ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``
     - in to own domain
     - ``reset_sync``, asynchronous assert, release through two flops
     - 600 ps to the synchronizer

There is no read pointer bus back to the lanes. A lane never stalls and overflow is judged in the core,
so a returned pointer would drive nothing. The four write pointer buses are therefore the only Gray
buses, and the requirements' limits for Gray buses (120 ps of bit skew, 600 ps of delay) apply to them.

Each lane's elastic entries, write pointer, both ends of its synchronizers and its read register sit in
one placement region at the lane's pins, so no Gray bus leaves the lane's corner of the die. Only
``core_clk`` data (65 bits a lane) travels to the center. Our script reports skew and delay for every
Gray bus.

Scan
----

Every flop is a scan flop except the twelve reset synchronizer cells (two synchronizers on ``core_rst_n``,
one a lane) and the four lane reset flops, which have an asynchronous set that no ASAP7 scan flop offers.
They stay out of the chains, and ``scan_mode`` bypasses the synchronizers so that the tester drives the
resets. Each chain holds one clock domain, so no
chain needs a lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 16 20 44 20

   * - Chain
     - Clock
     - Contents
     - Flops (estimate)
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - One lane's rx flops, inside its region
     - about 730 each
   * - 4 to 7
     - ``core_clk``
     - Core flops, split by placement into four balanced chains
     - about 3,800 each

Chains are first stitched by position after global placement, and stitched again after the clock tree,
ordered by clock leaf, so that only the links between leaves can need hold buffers (run cts-2: scan
inputs missing hold fell from 4,675 to 338). ``scan_en`` and ``scan_mode`` get their buffer trees in the
repair step after the tree, with their case analysis lifted.

In ``shift`` all five clocks run at 4.0 ns with ``scan_en`` and ``scan_mode`` high, and ``scan_en`` opens
every clock gate. The longest chain shifts in about 15 us. No chain ends on the first stage of a
synchronizer. ASAP7's scan flop has only QN, so each flop inverts the shifted bit and a chain of odd
length inverts as a whole. The shift simulation takes each chain's polarity from its trace of the
netlist.

Floorplan
---------

Data enters at the south, converges at the center and leaves at the north. The core is a 2.2:1 rectangle
with the long side south, sized to 52% from the first synthesis. The outline placed at 08:44 is
275.2 x 123.1 um (aspect 2.235) at 52.01% utilization. The macro positions below were worked out on the
architecture's outline of 261 x 119 um. The outline is fixed at RTL freeze.

The floorplan target check of 08:46 passes all 91 items: utilization 52.01%, channels of 4.0 and
13.1 um, macro orientation, pin sides and lane order, lane regions, all 17,306 flops on the eight chains
and 33.3% of M7 reserved.

::

           mreq pins                      core_clk, core_rst_n          mrsp pins
   +-------------------------------------------------------------------------------------+
   | RQ|c|RQ  SQ|c|SQ                               RS|c|RS  D0|c|D2   D1| c |D3          |
   | 33.6 um deep                                   33.6     84 um deep                  |
   | mreq output buffer    class steering           mrsp     |    |    |     |           |
   | credit control        link control, CRC        buffer   +----+    +-----+           |
   |                       descrambler, lane map    tracker  data buffer control   reg,  |
   |                       deskew                                                  scan  |
   | [ lane 0 region ]    [ lane 1 region ]    [ lane 2 region ]    [ lane 3 region ]    |
   +-------------------------------------------------------------------------------------+
     lane0, rx_clk0         lane1, rx_clk1        lane2, rx_clk2        lane3, rx_clk3
   west: tx_                                                               east: reg_, scan_

Macros
~~~~~~

Every macro is flush with the north edge, so every row below them is full length. Both macro types have
all their pins on the west long edge as drawn (M4), so all of them stand in mirrored pairs, the west one
flipped (MY), with their pin edges facing a shared channel. The macros obstruct M1 to M4 only.

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 14 26

   * - Pair
     - Macros
     - Channel
     - Width
     - West edge (on 261 um)
   * - Request queue
     - 2 x ``fakeregfile_128x64``
     - 4 um
     - 20.7 um
     - about 10 um
   * - Snoop queue
     - 2 x ``fakeregfile_128x64``
     - 4 um
     - 20.7 um
     - about 36 um
   * - Response queue
     - 2 x ``fakeregfile_128x64``
     - 4 um
     - 20.7 um
     - about 134 um
   * - Banks {0, 2}
     - 2 x ``fakeram_256x128``
     - 4 um
     - 37.4 um
     - about 160 um
   * - Banks {1, 3}
     - 2 x ``fakeram_256x128``
     - 13 um
     - 46.4 um
     - about 203 um

- Channels are at least 4 um. The bank pair farther from the tracker gets 13 um, because its 534 nets
  (267 a bank) must escape south past the nearer pair.
- The request and snoop queues sit under the ``mreq`` pins, the response queue and the banks under the
  ``mrsp`` pins. The mesh output buffers sit at the macros' south edge, under their pins.
- The tracker sits west of the banks, between the response queue and the lane regions, where rows run the
  full height below the queues. Its bank address and enable nets run east to both bank channels.
- The final x positions come from the floorplan script, which finds the macros by query and places them
  from the outline and these widths.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - Edge
     - Ports
     - Count
     - Layer
   * - South
     - ``laneN_data``, ``laneN_valid``, ``rx_clkN`` and ``rx_rst_nN`` as one group under each lane region,
       lane 0 at the west end
     - 4 x 67
     - M5
   * - North
     - ``mreq_`` over the west half, ``mrsp_`` over the east half, ``core_clk`` and ``core_rst_n``
       between them
     - 646
     - M5, above the macros where needed
   * - West
     - ``tx_``
     - 26
     - M4 and M6
   * - East
     - ``reg_`` and ``scan_``, below the bank row
     - 101
     - M4 and M6

Pins may sit above a macro, and their nets cross it on M5 to M7. The 644 mesh pins fill about 0.4 um of
edge each, eight M5 tracks.

Lane regions
~~~~~~~~~~~~

Each lane has a placement region about 60 um wide under its own pins, deep enough for its cells at the
block's density (about 15 um on the estimate). It holds the lane's rx flops, the core-side pointer
synchronizers and the read register. Clock and repair buffers join no region, so the regions are not
exclusive.

Routing layers
~~~~~~~~~~~~~~

Signals route M2 to M7. One third of the M7 tracks is left to the SoC's mesh links. The floorplan script
draws routing blockages on M7 in vertical stripes, a third of the tracks of every period, with the period
set near 19.2 um so that a whole number of periods spans the die (15 of 18.58 um, stripes 6.2 um wide).

Power grid
~~~~~~~~~~

- Follow-pin rails on M1 and M2 on every row.
- Straps on M5 (vertical) and M6 (horizontal) every 5.4 um, carried over the macros. Over the north row of
  two-port SRAMs a second set of M6 straps halves the M6 pitch.
- Each macro has its own M5 straps every 1.08 um across its M4 supply pins, joined to the core grid's M6.
- The block's supply straps on M8 (horizontal) and M9 (vertical), 2 um wide every 6 um, which is the widest
  strap and the closest spacing that the deck allows. M9 is where the SoC connects.
- M6 and M8 are both horizontal, so M7 straps carry the current between them. Three pairs of them sit in
  each period of the mesh-link reservation, all in the block's two thirds.
- Via cuts above M6 follow the deck's spacing: 0.078 um of pitch from M6 to M8, 0.114 um from M8 to M9.
- The SoC feeds each rail from bumps every 50 um in x and y, the VDD and VSS arrays offset by 25 um in
  both, so that neighbouring bumps of either rail are 35 um apart. The requirements give no bump map,
  and this is a fine-pitch flip-chip array of the kind a 7 nm SoC uses, anchored at the die's lower-left
  corner. A bump's pad is taken as 16 um wide, the usual size at that pitch, and sign-off feeds every
  M9 strap of its rail under the pad, or the nearest one where none lies under it
  (``signoff/power_sources.toml``, written by ``scripts/bump_sources.tcl``). With that anchor the first
  VSS bump column lies 50 um in from the west edge.

The static drop limit is 3% per rail, which sign-off takes of the 0.7 V supply (21 mV). The
requirements give the SRAMs 5 mW each for the banks and 3 mW for each regfile (38 mW in all, along the
north row). Sign-off's power figure adds these to the macros' own Liberty power, so that each regfile
counts 8.86 mW and each bank 8.04 mW (85.3 mW in all, run signoff-2). The strap widths and pitches are
set from IR runs on the routed database of route-3, at sign-off's macro figures. With one source point
for each bump, our own analysis of this grid gives 3.1% on VDD and 3.5% on VSS,
against 10.5% and 17.5% for the grid of route-3 (estimates, not sign-off figures).

Closure plan
------------

- LVT first (flops, lane clock trees, port drivers), SLVT for the routed ``core_clk`` tree and where repair
  needs it, at most 28% of cells. The
  platform's don't-use list bars SDF*, ICG* and the *xp* cells, so our configuration keeps its own list,
  with DFFHQx4 added because it has no scan twin.
- Synthesis at SS, with scan flops and clock gates in the netlist before the first placement. Long paths
  are fixed in the RTL while placed WNS is worse than 5% of the period (47 ps).
- Repair at both corners. Hold is fixed at FF, with room for about five buffers at each SRAM input
  (50 ps of hold at the macro pins).
- On the routed database, the slew mend (``flow/slew_fix.tcl``) resizes or splits clock leaves and nets
  that the detailed route lengthened past their sizing and routes them again, in two passes, since its
  own route lengthens a few nets again. Before the fill, the ``core_clk`` tree and then cells on setup
  paths with less than 2 ps of slack take their SLVT twin, five paths to each endpoint a round, in rounds until none is left or none of their cells
  can change, and cells on failing hold paths take their RVT twin (``flow/vt_swap.tcl``). The twins keep outline and pin shapes,
  so no wire is redone (run eco-2). The swaps run outside incremental global routing, whose end
  destroys the wires of every net whose cells changed, and the stage stops if any signal net has lost
  its wires (run route-7). Misses that need new cells go to the routed repair (``flow/eco.tcl``,
  ``make eco``): parasitics from a SPEF extracted in a session of its own, buffers for clock leaves and
  for nets on failing setup paths whose sinks lie far from their driver, slew, capacitance, setup and
  hold repair at both corners, hold in shift for the register port's inputs, legalizing with every
  unchanged cell locked, and a detailed route of the touched nets only, with every other wire kept. Its
  first whole run (eco-4) routed clean but made sign-off's setup and hold worse, so it stays out of the
  sign-off chain until that is mended.
- The detailed router stops after a fixed number of passes (``DETAILED_ROUTE_END_ITERATION``), and
  a scripted stage on its database (``flow/route_fix.tcl``, ``make route-fix``) mends what it leaves:
  each cell under a violation moves by one site to a free one inside its nets' guides, which changes
  its pin access, and the nets on it and on the violation are routed again with every other wire
  kept. The stage fails if a violation is left, or on a report line it cannot read.
- The GDS is streamed from the routed DEF after each short, unextended wire end is split into a path
  of its own, since KLayout's DEF reader joins such paths and drops the extension of the segment
  before. Such ends came from an extracted database (run signoff-3); the router's own DEF had none.
- The SRAM clock pins join the register tree after the tree is built, so they are not clocked early on a
  separate macro tree.
- Figures that rest on the typical-only SRAM models are estimates, derated 10% in sign-off.

Paths to watch:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Path
     - Budget
   * - Flit register, 64-way ID match, slot select, bank address and enables
     - One cycle, as the requirements ask. 941 - 28 - 55 ps (SRAM setup, derated) = 858 ps before OCV,
       including about 100 um of wire to the bank channels. The read arbitration joins at the last mux
   * - Bank read to staging
     - 941 - 28 - 240 ps (218 ps derated) = 673 ps for wire and capture
   * - ``mreq_ready``, ``mrsp_ready`` to their first register
     - 941 - 470 - 28 = 443 ps. ``ready`` reaches the load select of the output register, the valid
       flags, the header buffer's read pointer and counts, the staging pops and the credit pulses, all
       of them registers. It reaches no clock gate enable and no SRAM pin
   * - Mesh and ``tx_`` output registers to the pins
     - 443 ps and 488 ps, counted from the mean clock arrival
   * - Lane pins to capture flops
     - 999.7 - 400 - 30 = 570 ps, timed from the rx clock pin
   * - CRC-16 over 240 bits
     - One cycle into the check register. With the replay table in the same cycle it missed by 104 ps
       at placement (22 levels)

Placed timing
~~~~~~~~~~~~~

Run place-3 was timed at the slow corner with scan flops, clock gates, 5% OCV and
the clock uncertainty. The target of WNS no worse than -47 ps is met at placement.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Clock
     - WNS
     - TNS
     - Worst paths
   * - ``core_clk``
     - -39.9 ps
     - -743.6 ps, 84 endpoints
     - ``link_control`` flit body to data bank ``wd_in`` through the tracker match and residual select
       (-39.9 ps, 16 levels), tracker valid to the split refusal in ``config_registers`` (-29.6 ps),
       ``mrsp_ready`` to the response port register (-2.1 ps)
   * - ``rx_clk0`` to ``rx_clk3``
     - +136.9, +232.6, +299.0, +307.9 ps
     - 0
     -

The first routed run and its sign-off are recorded in runs/ (route-1, signoff-1).

Our own scripts measure what the sign-off command does not: skew and delay of every Gray bus, clock skew
and insertion per domain, SLVT share, utilization, M7 use, the pin-to-queue latency, and a shift through
every chain.

RTL freeze
----------

The RTL is frozen at commit ``e1aff3b``, in which the mesh port's beat registers load through a clock
gate. Synthesis at SS gives 56,572 cells and 16,138.0 um2 (macros included). At 52% utilization the core
is 274.32 x 123.12 um and the die 278.64 x 127.44 um. From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Changes after the freeze:

- The data buffer registers its write side (write enable, slot and half line, in a copy beside each
  pair), the staging push and the discard release. Reason: the routed database of run route-3 missed
  setup at SS by 213 ps at the SRAMs' write data and by 196 ps at the slot map, on paths from the link
  control through the tracker's match and from the response queue's head straight into the banks and
  the slot map (run signoff-2).
- The mesh port's output register (valid flag, beat kind, last flag, class, network, ID and payload)
  runs on the free clock with no clock gate, and the load is its data enable. The load depends on
  ``ready``, so ``ready`` reaches the load select of these registers, the header buffer's read pointer
  and counts, the staging pops (count, head and filled flags of each pair, and the line release
  register) and the credit pulses, all of them registers, but no clock gate enable and no SRAM pin. The
  queue pops and the regfile read enables come from the arbiter's registered state and never see
  ``ready``. The ports behave
  as the cni_rx interface states, as before. Reason: the beat registers loaded through a clock gate
  enabled by the load. A gate's enable is timed against the gate's early clock, and four of the five
  setup misses at SS in run signoff-4 were at the response port's gate copy enables from ``mrsp_ready``
  (-59.2 ps).
- A first fix kept ``ready`` off the pops as well, with a skid entry of 274 bits (128 on the request
  port) behind the output register. It added 262 um2 to the gated form, against 36 um2 for the data
  enable, and raised the starting utilization on the fixed outline from 52.42% to 53.36%, outside the
  floorplan target of 52 +/- 1.0%. The skid entry and its clock gate were therefore removed. The
  starting utilization is now 52.59%.
- The register port keeps read data flops for bits [22:0] only and ties ``reg_rdata[31:23]`` to zero,
  because no register reads back more than 23 bits (LINK_STATUS is the widest). Reason: those flops had
  no reset, and the RTL proof of runs signoff-3 and signoff-4 found 9 differences in cycle 0 at
  ``reg_rdata[31:23]``.
- The limit write fields that the register map passes to the credit control (type, old and new limit,
  21 flops) are reset to zero. Reason: they loaded only on a register write, and although
  ``limit_write`` masks them in the RTL, the credit control's adder in the netlist of the skid form let
  their unknown value through once a balance counted down to zero. The reset X simulation failed with
  ``tx_credit_return[6]`` unknown at 629.8 ns.
- The response queue waits one more cycle after the link goes down before it discards an incomplete
  head. Reason: a data flit taken in the last cycle up is matched in the first cycle down, and its line
  completes a cycle later, so a message whose flits all counted before the final E was discarded
  (testbench test ``disable_last_flit``).
- A core reset keeps ``reg_ack`` high while ``reg_req`` stays high, instead of clearing it. Reason: the
  register port cleared ``reg_ack`` but kept the synchronized request, so it made an answered request
  again after the reset, from pins that the requester had already changed for its next access
  (testbench test ``reset_answered``).
- The lane's reset level is set asynchronously by its reset synchronizer, on a flop with an
  asynchronous set that stays out of the scan chains. Reason: it was set only at an ``rx_clk`` edge, so a
  lane reset asserted as the lane clock stopped was not seen by the core, which lost alignment through
  the other lanes' overflow instead of the lane's flush (testbench test ``lane_reset_stopped``).
