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

Global route, detailed routing and sign-off have run since (see runs/). The closure section at the end
lists the faults that those runs showed, with their fixes.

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

Closure
-------

Faults shown by the routed runs up to signoff-4, and by the reviews of the RTL change that followed. The
status gives the run that shows the fix, or what is still open.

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
     - ``mrsp_ready`` and ``mreq_ready`` arrive 470 ps into the cycle and drove the enable of the beat
       registers' clock gate, which is timed against the gate's early clock. Four of the five setup
       misses of signoff-4 (-59.2 ps at SS) were at the response port's gate copy enables.
     - Serious
     - The beat registers run on the free clock with the load as their data enable, so ``ready`` reaches
       register inputs only (commit ``d70b843``). A skid entry was tried first and dropped for area.
     - function-5 (bench, coverage, mutants, x-sim, ``ready`` cones on the placed database), release-3
     - fixed (release-3: no setup miss from ``mrsp_ready`` or ``mreq_ready``)
   * - 2
     - ``reg_rdata[31:23]`` were flops without reset that only ever load zero. The RTL proof found nine
       differences in cycle 0 (signoff-3, signoff-4).
     - Minor
     - Bits 31 to 23 are constant zero, and the flops are gone (commit ``24e036b``).
     - function-5
     - fixed in RTL; the RTL proof waits for the next whole run
   * - 3
     - ``tx_link_ready`` needs a minimum low time of one round trip after a fall, or a stale replay start
       is taken as the start of the new link-up period (link_replay model).
     - Serious
     - Already enforced: the credit control's low-time counter holds it low for 512 cycles after every
       fall and after core reset (commit ``bffed31``), and the bench checks every rise. test=disable now
       reproduces the model's counterexample with stale flits about 480 cycles after a quick disable.
     - function-5 (fails with the counter at 128, 256 or 500 cycles)
     - passes
   * - 4
     - ``core_clk`` insertion 439.3 ps and skew 122.7 ps at SS (signoff-4), against 350 and 80. The tree
       builder's trunk had six levels to the gates, and it balanced gated and free registers only by
       stacking buffers on the free ones.
     - Serious
     - A clock structure of our own: one leaf driver for every register (gate copy or matched buffer),
       sized to one delay, branch buffers, an X-tree trunk with equal wires at each level, delay buffers
       ahead of early branches, clock nets on M4 to M6 (commit ``f4a8fb9``). On the routed database
       the whole tree takes SLVT ahead of the setup repair (commit ``dd3091b``).
     - cts-6; release-8
     - passes in release-8: 316.2 ps and 68.9 ps at SS, 230.6 ps and 62.6 ps at FF. With the tree in
       LVT, release-7 read 365.6 ps and 80.1 ps at SS
   * - 5
     - 452 slew and 25 capacitance misses at SS (signoff-4), the worst 638 ps at a scan SI pin. No repair
       ran on global-route parasitics.
     - Serious
     - Scan links are stitched by clock leaf and macro column, so no link crosses a macro. Slew,
       capacitance, setup and hold are repaired on the global routes in bounded passes
       (``flow/grt_repair.tcl``).
     - place-4 (316 and 15 violators to 5 and 0 on the global routes), release-8 (sign-off's electrical
       check)
     - fixed; no slew or capacitance violator at sign-off in release-8
   * - 6
     - The mesh output registers sat south of the data SRAMs, and their nets crossed about 90 um of macro
       on weak cells (``mrsp_data[175]``, -112.5 ps on route-7's global routes).
     - Serious
     - The port registers and their buffers are moved next to their pins after global placement, and
       port buffers under pins over a macro are sized up to BUFx6f (``flow/port_registers.tcl``).
     - place-4 (every mesh output meets setup by at least 35.6 ps)
     - fixed at global route
   * - 7
     - Hold repair after the tree stopped at its buffer cap, and -24.8 ps at FF (53 endpoints) and
       -21.2 ps in shift mode at SS reached sign-off.
     - Serious
     - Hold is repaired again on the global routes with a 10 ps margin, and shift hold in a session of
       its own that reads the shift constraints.
     - place-4 (+7.9 ps at FF, shift +14.5 ps at SS and +7.9 ps at FF)
     - fixed at global route
   * - 8
     - The routed repair (eco-4) split two SRAM clock nets and took hold at the request queue to -55.5 ps,
       and rerouted 2,498 neighbour nets that did not prevent its DRT-1231 stop.
     - Minor
     - SRAM clock nets stay out of the clock split, and only the touched nets are routed again (commit
       ``3d87ef7``). The stage now splits a leaf by a copy of its driver at the same depth instead of a
       buffer under it. It stays outside the sign-off chain, since its detailed route took 2 h in eco-4.
     - eco-5 (to legalization)
     - open
   * - 9
     - The skid form of the mesh port change (commit ``9c9e1a1``) raised the starting utilization on the
       fixed outline from 52.42% to 53.36%, outside 52 +/- 1.0%.
     - Serious
     - The skid entry was dropped (commit ``d70b843``), 52.59%.
     - function-5, floorplan check (92 items)
     - fixed
   * - 10
     - The reset X simulation of the skid form's netlist showed ``tx_credit_return[6]`` unknown at
       629.8 ns. The limit write type, old and new limit had no reset, and the credit control's adder let
       their value through once a balance reached zero.
     - Serious
     - Those 21 flops are reset (commit ``c94f3c7``).
     - function-5 (``make x-sim``)
     - fixed
   * - 11
     - ``split_write_queue`` in the register map (2 flops) has no reset either. ``split_write`` masks it,
       as ``limit_write`` masked the limit fields.
     - Minor
     - None yet. The reset X simulation passes, and no netlist has shown it.
     - ``make x-sim``
     - open
   * - 12
     - The clock trunk's rule gave its nets double width on M5. Where such a wire meets a via, the shape
       is no longer a rectangle, which M5's rectangle-only rule forbids. In the first release attempt
       the detailed router left 45 to 102 Rect Only markers on 10 trunk nets through 50 iterations.
     - Serious
     - The trunk rule keeps double spacing but the default width on every layer (commit ``dd15571``).
     - release-1
     - see release-1
   * - 13
     - Clock slew 145.6 ps at TT on 413 response queue registers (release-1, limit 60). A response queue
       entry's gate copy drove ten registers spread over 38 by 28 um, and the leaf sizing read the slew at
       the gate's output on placement parasitics, where every leaf passed.
     - Serious
     - Gate copies and leaf buffer groups span at most 24 um, and leaves are sized by the slew at their
       registers (commit ``bea9e50``). The routed repair resizes or splits any leaf still over 75 ps at
       SS on the extracted routes.
     - cts-7 (498 to 232 clock pins over 75 ps at SS on the global routes), release-3 (46 clock pins
       over 60 ps at TT, worst 85.6 ps, against 413 and 145.6 ps), release-4 (leaf slew bound 50 ps on
       placement parasitics and leaves sized up on the global routes past 70 ps at SS, commits
       ``badd724`` and ``382221e``: worst 69.5 ps at SS on the global routes, 58.5 ps at TT at
       sign-off, clocks passing)
     - fixed
   * - 14
     - The port reset synchronizer's second flop, a port register through the mesh valid masks, arrived
       52.0 ps after the port registers' mean at SS (release-1, limit 47.05). A delay buffer ahead of its
       branch and a BUFx4f leaf made it late.
     - Minor
     - The routed repair resizes the leaf of any port register over 35 ps from the mean at SS, and
       moves a register that the size cannot bring in to the nearest leaf buffer of its clock that
       arrives within 25 ps of the mean. With the tree of cts-7 it reads 21.7 ps on the global routes.
     - cts-7, eco-5 (the move found and made, to legalization), release-3 (port skew passes at every
       corner without the routed repair)
     - fixed
   * - 15
     - 84 slew violators at SS (release-1, worst 0.433 ns at a response queue input) and -0.5 ps of
       setup from ``mrsp_ready``, after a global-route repair that had left none. 82 of the 90 violators
       on the flow's extraction are on one net from a BUFx10 placement buffer to 128 response queue
       gates, and 7 on a 21-sink tracker net.
     - Minor
     - A fanout limit of 32 on the electrical repairs after the tree and on the global routes, which
       splits such nets while cells can still move, and a global-route slew margin of 30% in place of
       20% (commit ``e1d7299``). The routed repair runs slew and setup repair on the extracted routes.
     - eco-5, release-3 (12 slew violators at SS, 2 at TT, none at FF, against 84, 81 and 89),
       release-4 (12 at SS, 8 at TT, 6 at FF, all on two nets, see row 17), release-8 (none)
     - fixed in release-8; see rows 16 and 17
   * - 16
     - The fanout limit of row 15 strung its buffers in series behind the placement buffers on the flit
       kind and flit body nets from ``u_link_control`` to the tracker's match: nine buffers from 0.42 to
       0.94 ns in sign-off's worst path. Setup at SS went from -0.5 ps (release-1) to -37.1 ps on 2
       endpoints (release-3), -26.6 ps already on the global routes.
     - Serious
     - Before the placed design's repair, each data net that reaches more than 32 inputs through three or
       more placement buffers in series is rebuilt as a tree by location, groups of at most 24 within
       40 um, with inputs under 100 ps of setup slack one level deep (``flow/fanout_trees.tcl``, commit
       ``badd724``). 20 nets were rebuilt in release-4, the flit kind's 909 inputs in two levels.
     - release-3 (sign-off's setup path in func at SS), release-4 (-8.4 ps on 1 endpoint after the
       global-route repair against -26.6 ps on 3; at sign-off setup +0.1 ps and hold +3.2 ps, every
       timing item passing in both modes)
     - fixed
   * - 17
     - Release-4's 12 slew violators at SS (worst 0.406 ns, 0.32 allowed) lie on two BUFx3 placement
       buffer nets of the response queue's head select, ten pins each over about 32 by 20 um. On the
       global routes one buffer's output read 191 ps and the far pins 321 to 372 ps at SS, after the
       first electrical repair and a second one after the timing repairs (commit ``87b1369``).
     - Minor
     - repair_design judges its buffering on its own Steiner estimate of a net, so a net whose
       global route is longer keeps its miss through every pass. The global-route repair now splits
       each signal net with a load over 260 ps at SS on the global routes (``GRT_SPLIT_SLEW``): a
       BUFx4f on the net at the centre of the farther half of its loads takes that half, or stands
       halfway to a single load; once after the first electrical repair, so that the timing
       repairs see it, and once at the end (commit ``86bb0a4``). On fresh global routes of
       release-4's database the split took 25 slew violators to 1 (0.7 ps over, at a driver) and
       setup from -84.3 to -52.7 ps. A copy of the driver on its own input, tried first, loaded
       weak upstream drivers with long wires and was dropped; buffers made in odb (commit
       ``3f27237``) stopped every later repair of the stage (EST-0104) and were replaced by
       insert_buffer. In release-5 the two rounds split 84 and 8 nets, the second again the head
       select nets (up to 479.8 ps before it), and the global routes after their repair held no
       slew or capacitance violator, with setup -0.8 ps. In release-6 (the repaired RTL) a last
       electrical, hold and setup repair and a third split round follow the second round (commit
       ``a87de8c``), and the stage still ended with 9 slew violators at SS on two gate enable nets of
       the response queue (up to 544.7 ps). No net there read over 270 ps before the third round.
       Its incremental route moved them onto longer paths through the queue's hot spot near
       (118, 25) um, where four gcells are one track over. The slew mend on the routed database
       (``make slew-fix``, commit ``b6abad6``) sizes the driver of every net over 256 ps at SS on the
       routed extraction, or splits off its far sinks; on release-6's database it took the worst
       enable net's AND3x1 to AND3x4 (555.3 to 248.7 ps on the old wires) among 23 nets. Its route
       lengthens a few nets again, so a second pass mends what the first pass's route left (commit
       ``a027761``).
     - release-4 (sign-off's electrical check, own reading of the global routes); the split on
       release-4's database with fresh global routes; release-5's and release-6's global-route stages;
       eco-6 (the slew mend, to its detailed route); release-7 (one pass to sign-off); release-8 (two
       passes to sign-off)
     - passes in release-8: no slew or capacitance violator at any corner (worst 0.256 ns at SS), clock
       slew 55.8 ps at TT. Release-7's single pass left 7 pins at SS on two gate enable nets that its
       own route had lengthened (0.3959 ns)
