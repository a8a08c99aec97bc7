release-4: fanout trees, leaf sizing on the global routes, a second electrical repair
=====================================================================================

``make global-route`` and then ``make signoff SIGNOFF_ARGS=--record`` in the clone that built release-3,
at commit ``382221e`` (``67992ba`` for the sign-off, which changed only the integration notes and added
``make port-timing``), on release-3's build folder. Synthesis, floorplan and global placement were up to
date by their stamps (same inputs' content as release-3), so the run starts at the placed design's
electrical repair. It is therefore not a run from an empty build folder. signoff 1.6d.

The commit adds three flow changes to release-3's, each at a cause that release-3 showed:

- Fanout trees (``flow/fanout_trees.tcl``, ahead of the placed design's repair). A data net that
  reaches more than 32 inputs through three or more placement buffers in series gets a tree by location
  of BUFx6f, groups of at most 24 within 40 um, and inputs with less than 100 ps of setup slack on
  placement parasitics get groups driven from the net's driver, one level deep. In release-3 the flit
  kind's placement buffers stood five deep and the later fanout limit strung its buffers behind them
  (design review, closure row 16). 20 nets were rebuilt: 192 placement buffers removed, 558 tree
  buffers, at most two levels, 287 critical inputs one level deep. ``u_link_control/flit_kind[0]``
  reaches its 909 inputs in two levels.
- Clock leaves. The leaf sizing's slew bound on placement parasitics went from 75 to 50 ps, and the
  global-route repair sizes up any leaf whose registers see more than 70 ps at SS
  (``flow/leaf_resize.tcl``). Release-3's worst leaf read 52 ps on placement parasitics, 92.9 on the
  global routes and 85.6 ps at TT routed (design review, closure row 13).
- A second slew and capacitance repair on the global routes after the timing repairs, which had left
  five slew misses there in release-3, two of them at 345 ps on the net that gave sign-off's worst
  electrical miss (design review, closure row 15).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - release-3
     - release-4
   * - Placed design's repair
     - 61,512 cells before and after it
     - 61,878 cells after the fanout trees (558 tree buffers for 192 placement buffers), 61,918 after
       the repair
   * - Tree
     - latest branch 339.8 ps on the script's M5 estimate, 324 delay buffers
     - 1,604 gate leaves, latest branch 339.8 ps, 324 delay buffers
   * - Tree repair
     - 273 fanout violations, 2,105 buffers; setup +4.75 ps, hold -20.87 ps (1,325 hold buffers,
       RSZ-0060)
     - 164 fanout violations, 1,943 buffers; setup +3.55 ps, hold -13.89 ps (1,329 hold buffers,
       RSZ-0060)
   * - Global route, before its repair
     - setup -107.0 ps, TNS -11.8 ns, 768 slew and 6 capacitance violators
     - setup -119.2 ps at a response port payload register, TNS -13.6 ns, 571 slew and 10 capacitance
       violators
   * - Global route, after its repair
     - setup -26.6 ps on 3 endpoints (TNS -50.9 ps), hold -6.0 ps at FF, 5 slew violators
     - setup -8.4 ps on 1 endpoint (``u_response_port/data_payload[93]``), hold -5.0 ps at FF and
       +10.1 ps at SS, 10 slew and 0 capacitance violators, no overflow
   * - Clock leaves on the global routes
     - worst 92.9 ps at SS, 215 clock pins over 75 ps
     - worst 69.5 ps at SS before the leaf resize, so no leaf was resized
   * - Detailed route
     - 0 violations after 46,090, 10,784, 9,805, ..., 1; 811,717 um (1 h 31.5 min, 14 threads)
     - 0 violations after 45,998, 10,908, 9,376, 1,044, 214, 80, 34, 25, 25; 819,905 um, 971,480 vias
       (1 h 21.5 min, 14 threads)
   * - Flavour swap on the flow's extraction
     - setup -80.1 ps before, -37.1 ps after (360 cells to SLVT), hold +5.6 ps
     - setup -47.8 ps (TNS -679 ps) and hold -0.6 ps before, +0.1 ps and +3.2 ps after (327 cells to
       SLVT in three rounds, 1 to RVT for hold)

On the global routes after their repair (own reading, ``clockfig`` session of its own, SS): 63 of 19,382
clock pins over 60 ps of slew and none over 75 (release-3: 4,603 and 215), the worst 69.5 ps at a lane
entry register, and ``core_clk`` register arrivals 307.9 to 386.3 ps (release-3: 321.9 to 400.5). The
larger leaves took 14 ps off the arrivals and left their spread as it was.

Trial beside the run
--------------------

The tree step alone on this run's placement with ``CLOCK_XTREE_LEVELS=2`` (two X-tree levels, taps in
16 quarters), two threads: latest branch 358.6 ps on the script's M5 estimate with 311 branches,
against 339.8 ps with three levels. The taps' wider quarters cost more wire than the level saves, so
this form was not taken.

The global route ran with ``flow/leaf_resize.tcl`` (its FLW-0860 line is in the stage's log), under
the Makefile of ``87b1369``, whose stamp did not list that script yet. The stage's stamp was then
written for ``382221e``'s inputs without running it again.

Sign-off
--------

Inside ``make signoff``, with ``--record`` (signoff 1.6d):

.. code-block:: text

   SIGNOFF FAIL cni_rx (not signed off): 25 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack    fail pending/*: nothing fails under the pending row cni_rx:slack: remove the row
   FAIL  clocks   fail pending/*: nothing fails under the pending row cni_rx:clocks: remove the row

- slack: every timing item passes. Setup +0.1 ps at func SS, hold +3.2 ps at FF, shift +319.7 ps
  setup and +3.2 ps hold (release-3: -37.1 ps setup on 2 endpoints). The check fails only because
  release-3's pending row for it no longer covers a miss.
- clocks: every item passes. Clock slew 58.5 ps at TT (60 allowed; release-3 85.6 ps on 46 pins),
  port skew 35.7 ps (47.05 allowed). It fails on its stale pending row, as slack does.
- electrical: 12 slew violators at SS (worst 0.406 ns at ``u_response_queue/_6643_/B2``, 0.32
  allowed), 8 at TT and 6 at FF, all on ``net8189`` and ``net8315``, two BUFx3 placement buffers of the
  response queue's head select driving ten pins each over about 32 by 20 um. Read on this run's global
  routes after both electrical repairs, their far pins were already at 321 to 372 ps at SS with 191 ps
  at one buffer's output, so the repair passed the driver and left the wire. Capacitance passes.

routing, drc, lvs, ir (2.86% drop), power (120.6 mW at TT, 85.3 mW of it the SRAMs), bench (17 of
17), coverage, mutants, gatesim (20 of 20) and rtl pass. ``runs/signoff.csv`` is this run's record.

With the two stale rows taken out of ``signoff/pending`` and the electrical row given this run's
figures, ``signoff run signoff/cni_rx.toml --only slack,clocks,electrical`` on the same build, with an
``--out`` of its own, gave the lines below. A whole sign-off run on the new pending rows has not been
made, so the verdict of record stays release-4's ``SIGNOFF FAIL``.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 350 s
   PASS  slack        39 of 39 items passed, 352 s
   PASS  clocks       34 of 34 items passed, 1285 s
   SIGNOFF PARTIAL cni_rx (not signed off): 2 passed; open: electrical; not run: lock, design, ...

Own checks and targets
----------------------

``SCAN SHIFT PASS: 8 chains, 253 bits each matched at 250 MHz``, ``X-SIM PASS: 28 control outputs
known in every checked cycle``, ``LATENCY PASS limit 15``, and ``make handoff`` with every check and
failing case as required (6 passed, 0 failed). ``make targets`` on sign-off's extractions:

.. code-block:: text

   TARGET clock_insertion_ps/core_clk/slow 363.6 350 FAIL
   TARGET clock_skew_ps/core_clk/slow 82.0 80 FAIL
   TARGET clock_insertion_ps/core_clk/fast 244.7 350 PASS
   TARGET clock_skew_ps/core_clk/fast 67.4 80 PASS
   TARGET slvt_cell_pct 0.91 28 PASS
   TARGET core_utilization_pct 56.90 80 PASS
   TARGET m7_block_track_pct 41.50 66.67 PASS
   TARGET m7_reserved_tracks_with_signal 0 0 PASS

Lane clocks: insertion 145.8 to 159.2 ps at SS and 99.5 to 107.2 at FF, skew 27.0 to 32.9 ps at SS and
20.2 to 22.3 at FF. Gray buses, lanes 0 to 3: skew 66.4, 55.3, 79.8, 67.0 ps at SS and 41.5, 31.2,
47.2, 39.6 at FF; delay 144.3, 103.4, 99.3, 98.8 ps at SS and 75.0, 53.8, 51.1, 49.8 at FF.

The layout picture ``runs/cni_rx_release.png`` is this run's final database, drawn by ``make
layout-image-final`` and reduced with ``convert build/flow/cni_rx_6_final.png -resize 1000x -colors 64``.

Against release-3
-----------------

The fanout trees took the tracker's match out of the critical paths: setup went from -37.1 to +0.1 ps
at sign-off, and from -26.6 to -8.4 ps on the global routes after their repair. The larger leaves took
the clock slew at TT from 85.6 to 58.5 ps, and ``core_clk`` at SS from 382.9 to 363.6 ps of insertion
and from 90.8 to 82.0 ps of skew. The second electrical repair on the global routes did not reach the
response queue's head select nets, where a weak placement buffer drives a long wire whose far end
alone breaks the limit. Those nets want the driver upsized or the far pins split off before detailed
routing (design review, closure row 17).
