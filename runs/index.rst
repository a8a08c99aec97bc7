Runs
====

Function runs on the RTL are recorded apart: :doc:`function-1` (bench and mutants), :doc:`function-2`
(coverage and survivor tests), :doc:`function-3` (the frozen RTL), :doc:`function-4` (the data
buffer change after the freeze), :doc:`function-5` (the mesh port, register port and limit write
changes after signoff-4) and :doc:`function-6` (the link disable, register port and lane reset repairs,
and the four-state reset check over 29 bits).

Runs up to route-3 are on the frozen RTL of commit ``e1aff3b``. Route-4 to signoff-4, and function-4,
are on the data buffer change (commit ``5b91c8b``). Function-5, route-8 and cts-6's trial h are on the
RTL of commit ``c94f3c7``. Function-6 and release-6 are on the RTL of commit ``5fc3802``.

Two checks were also run alone on commit ``8aadd75``, whose RTL and testbench are those of function-5,
for the README's figures. The testbench's ``+test=skew`` with ``+verbose`` (Verilator 5.046, one thread)
passed:

.. code-block:: text

   5560.9 ns traffic at +300 ppm with four cycles of skew: 5000 flits in 5013.5 ns, 0 idle for credits, 0 for the window
   12614.6 ns traffic at -300 ppm with four cycles of skew: 5000 flits in 5017.3 ns, 0 idle for credits, 0 for the window
   receiver: messages 7767 beats 11601 retries 2 link rises 1 discarded 0
   BENCH PASS

``make latency`` gave the same 9 to 10 cycles as function-4:

.. code-block:: text

   lane pin to header queue write over 48 trials: 9 to 10 cycles from the first core edge
   phase from the pins to the first core edge: 0.03 to 0.99 cycles, worst total 10.08 cycles
   LATENCY PASS limit 15

Every run that decided something, newest last. Setup slack is on ``core_clk`` at the slow corner with scan
flops, clock gates, 5% OCV and uncertainty, from the flow's own timing at that stage (propagated clocks
from the tree on). Hold is the worst hold slack over both corners. DRC is the detailed router's own
count unless the row says sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - place-1
     - global placement
     - -104.3
     - -8,833.8
     - not timed
     - not routed
     - not routed
     - 52% at floorplan
     - :doc:`place-1`
   * - place-2
     - global placement
     - -76.9
     - -4,351.9
     - not timed
     - not routed
     - not routed
     - 52% at floorplan
     - :doc:`place-2`
   * - place-3
     - global placement
     - -39.9
     - -743.6
     - not timed
     - not routed
     - not routed
     - 17,893 um2, 53% after placement
     - :doc:`place-3`
   * - cts-1
     - clock tree, hold repair stopped
     - -73.0 after the tree
     - not read
     - -44.9 after 100 min of repair
     - not routed
     - not routed
     - not read
     - :doc:`cts-1`
   * - cts-2
     - clock tree and repair in one session
     - -154.1
     - -43,128
     - -20.4
     - not routed
     - not routed
     - 2,500 hold buffers
     - :doc:`cts-2`
   * - cts-3
     - clock tree, repair step capped
     - -81.5
     - -7,098
     - -105.3
     - not routed
     - not routed
     - 1,302 hold buffers, +1.4%
     - :doc:`cts-3`
   * - route-1
     - global routing, stopped with overflow
     - not read
     - not read
     - not read
     - 3 GCells (1 to 4 tracks) after 25 iterations
     - not routed
     - as cts-3
     - :doc:`route-1`
   * - route-2
     - global routing converged; detailed routing stopped in its second pass
     - -81.3 after the tree
     - -7,442
     - -105.3
     - none after 11 iterations
     - not finished
     - 640 scan enable and 1,315 hold buffers
     - :doc:`route-2`
   * - cts-4
     - SRAM clocks moved, repair step
     - -81.3 after the tree
     - -7,443
     - -106.2
     - see route-3
     - see route-3
     - 45 SRAM clock stages, 1,315 hold buffers
     - :doc:`cts-4`
   * - route-3
     - detailed routing clean
     - -257.0 on the global routes
     - -52,265
     - -111.4 on the global routes
     - none after 13 iterations
     - 0 after 12 passes
     - as cts-4
     - :doc:`route-3`
   * - signoff-1
     - sign-off run, stopped by the end of the session
     - -213.2 (func SS, sign-off)
     - -59,926
     - -114.7 (sign-off)
     - as route-3
     - not reached
     - as cts-4
     - :doc:`signoff-1`
   * - signoff-2
     - whole sign-off run on route-3
     - -213.2 (func SS, sign-off)
     - -59,926
     - -114.7 (sign-off)
     - as route-3
     - 0 (sign-off, 73 windows)
     - 11,414 um2 of cells, 55.7%
     - :doc:`signoff-2`
   * - eco-1
     - ECO repair on route-3; its detailed route stopped
     - -60.7 after repair (estimated)
     - -377
     - -64.1 after repair
     - not rerouted
     - 2.2 million in the first pass, stopped
     - +1.0% hold buffers
     - :doc:`eco-1`
   * - ir-1
     - drop study on route-3 and a new grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - own drop 3.1% VDD, 3.5% VSS
     - :doc:`ir-1`
   * - route-4
     - registered data buffer writes, to global routing
     - -291.4 on the global routes (+4.9 after setup repair at the tree)
     - -16,634
     - -45.2 on the global routes
     - none after 11 iterations
     - not routed
     - 57,473 cells, 52.6% at floorplan
     - :doc:`route-4`
   * - targets-1
     - own targets and scan shift on route-3, routed
     - not timed
     - not timed
     - not timed
     - as route-3
     - as route-3
     - Gray buses, lane clocks, SLVT, M7 pass; core_clk skew 302.0 ps, insertion 639.6 ps
     - :doc:`targets-1`
   * - route-5
     - data buffer change on the new grid, to global routing
     - -126.0 on the global routes (+1.5 after the tree)
     - -1,060
     - -80.7 on the global routes
     - none after 10 iterations
     - not routed
     - 1,336 hold buffers, +0.7%
     - :doc:`route-5`
   * - route-6
     - current RTL and flow, to global routing
     - -94.6 on the global routes (+1.1 after the tree)
     - -876
     - -70.7 on the global routes
     - none after 11 iterations
     - not routed
     - 57,088 cells, 16,255.5 um2
     - :doc:`route-6`
   * - eco-2
     - flavour swaps on route-3's routed database, no new wire
     - -150.8 (flow extraction)
     - -2,300
     - -83.7
     - as route-3
     - as route-3
     - 2,289 cells to SLVT, 1,721 to RVT
     - :doc:`eco-2`
   * - cts-5
     - tree step trials on route-6's placement; gate copies (trial h) to global routing
     - -112.0 on the global routes
     - -1,460
     - -42.1 on the global routes
     - none
     - not routed
     - core_clk insertion 421.1 ps, skew 68.9 ps (estimate at the tree step)
     - :doc:`cts-5`
   * - route-7
     - one make signoff from an empty build folder, to GDS
     - -64.9 after the flavour swaps (flow extraction; -161.3 before)
     - -173
     - -24.8 after the swaps
     - none
     - none after 12 passes (router); see signoff-3
     - 64,173 placed cells, 56.7% of the core
     - :doc:`route-7`
   * - signoff-3
     - whole sign-off run on route-7
     - -59.7 (sign-off, func SS, 5 endpoints)
     - -178 (118.5 inside, 59.7 at the output)
     - -24.8 at FF
     - as route-7
     - 39,013 router and 20,160 DRC markers from the dropped patches
     - 20 checks pass; drop 2.84%
     - :doc:`signoff-3`
   * - signoff-4
     - whole sign-off run on route-7 with the fixed fill stage
     - -59.7 (sign-off, func SS, 5 endpoints)
     - -178
     - -24.8 at FF
     - as route-7
     - 0 router violations, 0 DRC markers (73 windows), LVS passes
     - SIGNOFF OPEN, 24 checks pass; drop 2.84%
     - :doc:`signoff-4`
   * - eco-3
     - repair with new cells on signoff-4's database, incremental detailed route stopped at 30% of its first pass
     - -28.0 (repair's estimate)
     - -63
     - +5.1 (repair's estimate)
     - not read
     - not finished
     - 347 new cells, 1,017 nets touched
     - :doc:`eco-3`
   * - eco-4
     - routed repair on signoff-4's swapped database; detailed route of 3,875 nets, second attempt after
       DRT-1231; sign-off slack and electrical only; taken out of the chain
     - -111.3 (sign-off, func SS, 31 endpoints; -15.0 on the repair's estimate)
     - -1,081 inside, -266 at the outputs
     - -55.5 at FF (sign-off, 27 endpoints)
     - not read
     - 0 after 14 passes (second attempt; the first stopped on DRT-1231)
     - 510 new cells, 209 resized or moved
     - :doc:`eco-4`
   * - place-4
     - repair on the global routes, mesh output registers at their pins, scan links off the macros; to
       global routing
     - -15.9 on the global routes (-112.5 for route-7's; -8.4 with the repair alone)
     - -44
     - +7.9 at FF on the global routes; shift +14.5 at SS, +7.9 at FF
     - none
     - not routed
     - 5 slew and 0 capacitance violators at SS (316 and 15 for route-7's)
     - :doc:`place-4`
   * - cts-6
     - our own clock structure, trials a to h; tree step, and global routes for trials c and h
     - not read
     - not read
     - not read
     - none (trials c and h)
     - not routed
     - trial h: ``core_clk`` 313.3 to 404.5 ps at SS (skew 91.1), 201.9 to 277.0 ps at FF (skew 75.0) on
       the global routes; 728 gate copies
     - :doc:`cts-6`
   * - route-8
     - function-5's RTL with every flow fix to the global routes and their repair; A without, B with the
       mesh output register move (B stopped in its repair)
     - A: -17.1 after the repair (-124.9 before); B: -348.8 before, -89.8 in the repair
     - A: -23.7 (-9,237 before); B: -13,514 in the repair
     - A: -4.2 at FF after the repair; shift +29.1 at SS, +2.0 at FF
     - none (A and B)
     - not routed
     - A: 6 slew and 0 capacitance violators at SS after the repair; 978,557 um of wire (B 1,085,566)
     - :doc:`route-8`
   * - release-1
     - whole run from an empty build folder to sign-off (commit ``dd15571``), with ``--record``
     - -0.5 at sign-off (2 endpoints, from ``mrsp_ready``); +3.5 after the global-route repair
     - 0.0 after the global-route repair
     - +7.1 at FF at sign-off
     - none
     - 0 (router); sign-off drc passes
     - 84 slew violators at SS, clock slew 145.6 ps at TT on 413 pins, port skew 52.0 ps at one
       register; 807,251 um of wire
     - :doc:`release-1`
   * - cts-7
     - the tree with gate copies over at most 24 um and leaves sized by their registers' slew, to the
       global routes (commit ``bea9e50``, 6 threads), beside release-1's flow on the same placement
     - +4.6 after the global-route repair (-65.5 before, against -102.4)
     - 0.0 after the repair (-1,918 before, against -4,282)
     - -7.0 at FF after the repair (SRAM write address)
     - none
     - not routed
     - 1,604 gate leaves (825 before); clock pins over 75 ps at SS 232 (498), ``core_clk`` registers
       319.0 to 400.3 ps at SS (319.7 to 413.3)
     - :doc:`cts-7`
   * - eco-5
     - the routed repair's leaf and port register steps on release-1's routed database (commit
       ``7fcf581``), to legalization; detailed route not run
     - -10.2 before, +6.2 after on the flow's extraction and estimates
     - -136.9 before, 0 after
     - +7.1 before, +5.4 after
     - not routed
     - not routed
     - 104 clock leaves over 75 ps at SS (57 resized, 47 split), port reset synchronizer moved to a
       leaf near the mean, 605 nets touched
     - :doc:`eco-5`
   * - release-2
     - whole run with cts-7's tree (commit ``7fcf581``); stopped in detailed routing at landing
     - +4.6 after the global-route repair
     - 0.0 after the global-route repair
     - -7.0 at FF after the global-route repair
     - none
     - 42 router violations after eight passes, still routing
     - not reached sign-off
     - :doc:`release-2`
   * - release-3
     - whole run from an empty build folder to sign-off (commit ``e1d7299``, release-2's flow with a
       fanout limit of 32 and a 30% global-route slew margin), with ``--record``
     - -37.1 at sign-off (2 endpoints, flit kind to the tracker's match through nine buffers in series);
       -26.6 after the global-route repair
     - -38.0 at sign-off; -50.9 after the global-route repair
     - +5.6 at sign-off
     - none
     - 0 (router); sign-off drc passes
     - 12 slew violators at SS, clock slew 85.6 ps at TT on 46 pins, port skew passes; ``core_clk``
       382.9 ps insertion and 90.8 ps skew at SS; 811,717 um of wire
     - :doc:`release-3`
   * - release-4
     - release-3's flow with fanout trees by location, clock leaves sized at 50 ps and again on the
       global routes, and a second electrical repair there (commit ``382221e``), from the placed design
       on release-3's build folder to sign-off, with ``--record``
     - +0.1 at sign-off; -8.4 after the global-route repair
     - 0.0 at sign-off; -8.4 after the global-route repair
     - +3.2 at sign-off
     - none
     - 0 (router); sign-off drc passes
     - 12 slew violators at SS on two response queue nets; clock slew 58.5 ps at TT and port skew pass;
       ``core_clk`` 363.6 ps insertion and 82.0 ps skew at SS; 819,905 um of wire
     - :doc:`release-4`
   * - release-5
     - release-4's flow with slow nets split on the global routes (commit ``86bb0a4``), from an empty
       build folder; a first global-route stage with the split's buffers made in odb (``3f27237``)
       ended at -137.3 ps (EST-0104 stopped its repairs) and was run again
     - detailed routing, stopped in its stubborn-tile iteration at 20:50
     - -0.8 after the global-route repair
     - -0.8 after the global-route repair
     - -5.0 at FF after the global-route repair
     - none in the final congestion report
     - 53 after nine iterations (46,973, 11,352, 10,133, 1,190, 272, 129, 73, 53, 53); not finished
     - 0 slew and 0 capacitance violators at SS on the global routes
     - :doc:`release-5`
   * - release-6
     - the repaired RTL of function-6 (``5fc3802``) with a last repair pass and a third split round at
       the end of the global-route repair (``a87de8c``), from an empty build folder; the router stopped
       after 25 passes and its last short mended by ``make route-fix``, flavour swaps up to eight rounds
       (``7d62286``), to sign-off with ``--record``
     - +1.4 at sign-off; -9.4 after the global-route repair
     - +1.4 at sign-off; -9.4 after the global-route repair
     - +3.4 at sign-off
     - none in the final congestion report
     - 1 (an M2 short) from iteration 21 of the router on; 0 after ``make route-fix``; sign-off drc
       passes
     - 13 slew violators at SS on two response queue nets; clock slew 181.25 ps at TT on one gate
       copy's leaf, which sets ``core_clk``'s 422.8 ps insertion and 137.4 ps skew at SS; port skew
       passes; 824,232 um of wire
     - :doc:`release-6`
   * - eco-6
     - ``make slew-fix`` (commit ``b6abad6``) on release-6's routed database: 6 clock leaves over 65 ps
       at SS resized or split, 23 nets over 256 ps at SS mended, 83 nets routed again
     - not reached
     - not reached
     - not reached
     - not run
     - 2,677 in the router's first pass; 1 M2 short from pass 32 on; the mend's cell move found no free
       site and no database was written
     - no layout; release-6 remains the layout
     - :doc:`eco-6`
   * - release-7
     - the flow of ``d54e129`` (``make slew-fix`` after ``make route-fix``) from an empty build folder,
       equal to release-6 through the route-fix; the slew mend's route with the trunk rule off; flavour
       swap rounds of ``3fa168b`` (to 2 ps, five paths an endpoint, registers included); to sign-off with
       ``--record``. A setup mend in the slew mend was tried and dropped (-9.32 ps)
     - -0.58 at sign-off (1 endpoint, a clock gate copy's enable); -1.26 with ``d54e129``'s eight
       rounds; -9.4 after the global-route repair
     - -0.58 at sign-off
     - +3.8 at sign-off
     - none in the final congestion report
     - 0 after ``make route-fix``; the slew mend's route 2,344 in its first pass, 0 after 13; sign-off
       drc passes
     - clock slew 58.0 ps at TT (passes); 7 slew violators at SS; ``core_clk`` 365.6 ps insertion and
       80.1 ps skew at SS; 824,534 um of wire; SIGNOFF OPEN
     - :doc:`release-7`
   * - release-8
     - release-7's routed database with a second slew mend pass (commit ``a027761``: 1 leaf and 4
       drivers resized, 3 nets split, 20 nets routed again) and the ``core_clk`` tree in SLVT ahead of
       the flavour swap rounds (commit ``dd3091b``); to sign-off with ``--record``. A first sign-off of
       the tree swap alone left 7 slew pins at SS (0.3965 ns)
     - +3.46 at sign-off
     - 0
     - +3.6 at sign-off
     - none (release-7's global routes)
     - the second pass's route 656 in its first pass, 0 after 9; sign-off drc passes
     - ``core_clk`` 316.2 ps insertion and 68.9 ps skew at SS; clock slew 55.8 ps at TT; no slew
       violator; 824,391 um of wire; SIGNOFF PASS; release bars pass
     - :doc:`release-8`

Build and CI times
------------------

``make signoff`` took about five hours on this machine in route-7 and signoff-3. In the rerun of
release-1's flow at commit ``1d375e4`` (cts-7), from an empty build folder and beside the cts-7 trial
and later release-2 on the same 15 cores, synthesis to global placement took 24 minutes, the tree and
its repair 13, global routing with its repair 43, detailed routing about 95 (14 threads) and the
flavour swaps and fill cells 14. Release-2's detailed routing took 25 minutes for its first pass
alone. Sign-off took 22 minutes in release-1. ``make eco`` took 3 h 31 min in eco-4, outside the
chain. In eco-6 the slew mend's extraction and repair took about 8 minutes and its detailed route of
83 nets 1 h 32 min over 33 passes on 14 threads.

Release-7 started at 07:28 from an empty build folder on a new machine: synthesis 3 minutes, the placed
design at 07:43 (global placement 8 min 5 s), the tree repair to 08:11, the global-route stage to 08:42,
detailed routing 58 min 17 s on 14 threads, ``make route-fix`` 09:41 to 10:25 (three attempts), ``make
slew-fix`` 10:25 to 10:49 (its route 16 min 7 s), the flavour swap, fill and final stages about 8
minutes, and sign-off 24 minutes with the own checks beside it, then ``make targets`` about 2.

Release-8 ran in release-7's build folder from its routed database: ``make slew-fix`` with both
passes 14:20 to 15:04 (the second pass's extraction and mend 3 minutes, its route of 20 nets 17
minutes on 14 threads, beside the first sign-off), the flavour swap, fill and final stages 8 minutes,
and sign-off 15:13 to 15:48 with the own checks and ``make targets``.

Release-5 (commit ``86bb0a4``) started at 15:26 from an empty build folder: synthesis to the placed
design 25 minutes, its repair and the tree 8, the tree repair 47 (to 16:46), the first global-route stage
16:46 to 17:33, stopped in detailed routing at 17:41; the second global-route stage 18:10 to 19:13
(1 h 1 min on 8 threads) ; detailed routing from 19:13 on 14 threads, in its stubborn-tile
iteration at 20:50, when it was stopped.

Release-6 started at 04:24 from an empty build folder on a new machine: synthesis to the placed design
20 minutes (synthesis 2 min 23 s, global placement 10 min), the tree 2, the tree repair 37 (to 05:22),
the first global-route stage 05:22 to 06:00, stopped in detailed routing at 06:05; the second
global-route stage 06:06 to 06:41 (34 min on 8 threads); detailed routing from 06:41 on 14 threads, 1
violation from its iteration 21 (between 08:11 and 08:17) on. That run was stopped at 09:28. Later, on the same build folder,
``make route`` ran 14:57 to 16:25 (25 passes, the same short), ``make route-fix`` 16:27 to 17:53 (three
attempts), the flavour swap, fill and final stages 18:14 to 18:28 (after a first pass with four swap
rounds, 17:53 to 18:04), and ``make signoff SIGNOFF_ARGS=--record`` 18:28 to 19:06 and its ``make targets`` to 19:13, with the own
checks and ``make handoff`` beside it.

Release-4 (commit ``382221e``) ran from 08:09 to about 12:50 on this machine, starting at the placed
design's repair: the global-route stage ended at about 10:22, detailed routing took 1 h 21.5 min on
14 threads, and sign-off with the own checks and targets ran from about 11:57. A tree-step trial and
short single-thread readings of the global routes ran beside it.

Release-3 (commit ``e1d7299``) ran from 01:28 to 06:28, with three short single-thread readings of its global routes beside its
detailed route: synthesis to detailed
placement 22 minutes, the tree 2, its repair 43 (the fanout repair and setup repair), global routing
with its repair and shift hold 53, detailed routing 1 h 31.5 min (14 threads), flavour swaps and fill
cells 5, the final stage about 7, and sign-off 53.6 minutes with the own checks beside it, then ``make
targets`` about 10.

The last landed state passed ``.ci/run`` on a clean clone in 2,108 s.
