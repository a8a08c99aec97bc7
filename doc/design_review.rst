cni_rx design review
====================

The plan was reviewed against the requirements by working concrete cases through it: area and pins
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each row is a fault that was shown with its failing case, and the plan was fixed
before design work. A second review of the fixed plan found six more cases, which the cni_rx interface
settles and the plan explains. The status column gives the result of the covering runs:

- the ten testbench runs of ``signoff run --only bench`` on 2026-12-20, 17 of 17 items passing, with
  ``FIGURE flit_gbps`` at 255.56 in test=workload and test=interleave,
- ``make model``, both Murphi models passing,
- the floorplan target check of 08:46 on the placed design, 91 items passing.

Global route, detailed routing and sign-off timing have not been run yet.

Design review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 28 24 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 1
     - At depth 8 with four lane cycles of skew and the worst phases, the early lane's marker is
       rewritten before the lockstep read (8.00 ns of entry life against 8.76 ns needed), so the link
       never aligns. Depth 6 holds one cycle, and a write-side overflow check fires from about two.
     - Serious
     - Tolerated skew is ``ELASTIC_DEPTH`` - 5 lane cycles, so the depth is 10. No stage inside the
       write-to-read loop. Overflow is judged on the core side, at a pointer distance of
       ``ELASTIC_DEPTH`` - 2.
     - test=skew (four lane cycles, worst phases, one shared +/-300 ppm offset)
     - passes (bench test=skew)
   * - 2
     - With whole-line bank reads only in write-free cycles, a grouped interleave (four headers, then
       eight data flits) gives 0.26 lines out per cycle against 0.31 in, and throughput falls to 56 to
       81%.
     - Serious
     - Reads by bank pair with half-line staging. Each half line is one pair, and a swap bit per slot,
       alternating in allocation order, says which pair holds half 0.
     - test=workload (grouped 4-, 8- and 64-way interleaves, ``FIGURE flit_gbps`` at least 254),
       test=interleave
     - passes (bench test=workload, test=interleave)
   * - 3
     - A CRC error on the replay start leaves the receiver dropping for ever. A second error before the
       replay sends a second retry, so the replay arrives twice and flits are delivered twice. Loss of
       alignment with a lane reset also sends two retries.
     - Serious
     - One retry outstanding and none from drop state. A replay start is taken only with a good CRC and
       compared with E (resume, skip the difference, or ask again). The request repeats after a
       time-out.
     - ``make model`` (messages model, errors on every flit kind), test=crc (error on the replay start,
       two errors in one gap)
     - passes (make model, bench test=crc)
   * - 4
     - A credit limit or queue split changed while the transmitter holds credits lets 96 credits meet a
       64-entry region, and headers in the old region are lost when the boundary moves.
     - Serious
     - A lowered limit withholds and a raised one returns the difference. A split is taken only with both
       regions empty and nothing withheld. Limits above the region, data limits above 256 and lane map
       writes while enabled are refused.
     - test=registers (limits lowered and raised and the split moved under traffic)
     - passes (bench test=registers)
   * - 5
     - A core reset alone clears the queues without returning credits (leak and deadlock) or returns the
       initial credits on top of those held (overflow). The tracker forgets open messages and the
       sequence restarts at 0 while the transmitter is at 137.
     - Serious
     - ``tx_link_ready`` on the west port, low in core reset and while disabled. The far side then
       restarts its counts, open messages and sequence, and the limits are returned after the rise.
     - test=resets (core reset in mid-traffic, traffic after it), ``make model`` (link restart)
     - passes (bench test=resets, make model)
   * - 6
     - A lane reset takes its Gray write pointer from 1011 to 0000 in one edge. Three bits change, and
       the core can sample a value that neither side held and read stale words into a flit. A short
       core reset can end before the lane sees it.
     - Serious
     - No Gray pointer is cleared on one side alone. A four-phase flush per lane holds both pointers at
       zero until each side has seen the other released (see second review, case 3).
     - test=resets (each lane reset alone in mid-traffic, no stale word in a flit, an access in the first
       cycle after each reset)
     - passes (bench test=resets)
   * - 7
     - The response queue holds only the 128-bit header, so a data header loses its line slot once the
       tracker entry frees. Keeping the entry instead makes the 65th header a false tracker full.
     - Serious
     - Data flag, slot and swap bit kept beside each response queue entry. The tracker entry frees in
       the match cycle of the second half.
     - test=backpressure (``mrsp_ready`` low while 70 data messages arrive, then drained)
     - passes (bench test=backpressure)
   * - 8
     - A two-entry mesh output buffer behind a synchronous regfile read and a staging register sends 2
       beats in 4 cycles on request-only traffic, and the credits run dry.
     - Serious
     - Output buffer as deep as the pop-to-refill loop, at least three beats. ``ready`` is registered
       before any SRAM read enable.
     - test=workload (request-only and response-only streams at full rate), test=backpressure
     - passes (bench test=workload, test=backpressure)
   * - 9
     - The stock fakeram model ORs each write into the old word and starts at X, so the first line reads
       X and a reused slot reads old OR new data.
     - Serious
     - Own behavioural models of both SRAMs with plain overwrite. Read data is captured in the cycle
       after the read and never assumed to hold.
     - test=workload with more than 256 lines through the buffer, on RTL and on both netlists
       (sign-off gate simulation)
     - passes on RTL (bench test=workload), gate simulation not run yet
   * - 10
     - On the north edge, abutted queue macros face each other's backs and lose pin access. With
       channels and no pin above a macro, only about 18 to 26 um of edge is left for the 322 ``mrsp``
       pins.
     - Serious
     - All macros in mirrored pairs facing channels of at least 4 um, 13 um for the far bank pair. Mesh
       pins may sit above the macros, which obstruct M1 to M4 only.
     - Floorplan target check (macro orientation, channel widths, pin sides), global route with no
       overflow
     - passes (floorplan check), global route not run yet
   * - 11
     - Mesh outputs at 350 ps of insertion: (350 + 95) x 1.05 + 28 = 495 ps against 471 ps.
     - Minor
     - No fix. Port budgets count from the mean clock arrival at the registers, so insertion does not
       subtract. Port registers sit within 30 ps of the mean on their own branch.
     - Sign-off timing in ``func`` (constraints, clocks, slack)
     - not run yet
   * - 12
     - An outline of 250 x 113 um gives 50.6%, and the platform's don't-use list bars SDF*, ICG* and *xp*
       cells, which moves the area.
     - Minor
     - Outline taken from the first synthesis at 52%. Own don't-use list.
     - Floorplan target check (utilization)
     - passes (floorplan check, 52.01%)
   * - 13
     - M6 and M8 are both horizontal, so the power via stacks need M7 pads that cut the block's M7
       tracks.
     - Minor
     - Pads placed outside the reserved third and counted against the block's two thirds.
     - Floorplan target check (M7 stripes), M7 use after global route
     - passes (floorplan check, 33.3% reserved), global route not run yet
   * - 14
     - A lane map write during traffic makes every flit fail its CRC, and the link retries for ever.
     - Minor
     - Refused while the link is enabled (with 4).
     - test=registers (lane map written while enabled)
     - passes (bench test=registers)
   * - 15
     - A tracker entry freed one cycle after the closing match gives a false tracker full to a header
       right behind it.
     - Minor
     - Free in the match cycle.
     - test=interleave (64 open messages, a header right after a closing flit), ``make model`` (pipeline
       model)
     - passes (bench test=interleave, make model)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 28 24 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 1
     - With 40 headers waiting on a stalled mesh port, disabling and enabling the link returns the full
       limit of 64 against 24 free entries. A message left incomplete by the disable stays at the head
       of its queue and blocks its network.
     - Serious
     - While disabled, new flits are ignored, incomplete messages are discarded with their tracker
       entries and slots, and complete ones drain. ``tx_link_ready`` rises only when all queues and line
       slots are empty.
     - test=disable, ``make model`` (messages model, link restart)
     - passes (bench test=disable, make model)
   * - 2
     - At one flit a nanosecond the 8-bit sequence wraps in 256 ns, less than a lane outage, so a replay
       from flit 10 can start at flit 266 and lose 256 flits without a trace.
     - Serious
     - ``tx_ack_sequence`` returns E. The transmitter sends a counted flit only while it is at most 127
       ahead of the last acknowledgement. Idles do not count in the sequence.
     - test=window, ``make model`` (messages model)
     - passes (bench test=window, make model)
   * - 3
     - A core reset that waits for the recovered clocks hangs the boot when lane 2 has no clock, and a
       fixed stretch can end before a lane sees it and leave that lane with a stale write pointer.
     - Serious
     - The core reset releases on its own. A flush request per lane, in ``core_clk``, is held until that
       lane acknowledges, and only that lane's buffer and alignment stay inactive meanwhile.
     - test=paused_clock, test=resets
     - passes (bench test=paused_clock, test=resets)
   * - 4
     - Lowering a limit from 64 to 32 and raising it back with no returns in between gives 96 credits
       against 64 entries.
     - Serious
     - A raised limit first cancels withheld credits and returns only the remainder. A lowered limit
       first cancels credits not yet returned.
     - test=registers
     - passes (bench test=registers)
   * - 5
     - A split write with both regions empty can shrink a region below the credits already granted (a
       limit of 64 left for a 32-entry region).
     - Serious
     - The split write is also refused when either network's limit exceeds its new region.
     - test=registers
     - passes (bench test=registers)
   * - 6
     - A legal interleave of data halves (half 0 of swap-0 messages among half 1 of swap-1 messages)
       writes one bank pair for long runs, stops its reads and cuts throughput below half.
     - Serious
     - The transmitter keeps at most four messages with exactly one half sent. A run of writes to one
       pair is then at most eight, and each pair's read staging holds four half lines to cover it.
     - test=interleave, test=workload
     - passes (bench test=interleave, test=workload)

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 28 24 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - 1
     - A disable and enable of the link within one round trip lets a stale replay start and message 0 be
       taken as the start of the new link-up period (2,252 states).
     - Serious
     - ``tx_link_ready`` stays low for at least 512 core cycles after every fall and after core reset,
       longer than one round trip.
     - ``make model`` (link_replay); bench check on every rise of ``tx_link_ready``
     - fixed
