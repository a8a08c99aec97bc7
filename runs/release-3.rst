release-3: the whole run with the fanout limit, from an empty build folder
=========================================================================

``make signoff SIGNOFF_ARGS=--record PIN_TABLE_RUN=release-3`` in a clean clone of commit ``e1d7299``
with an empty build folder. The commit carries release-2's flow (the clock tree of cts-7, the routed
repair outside the chain) and adds a fanout limit of 32 to the electrical repairs after the tree and on
the global routes, with a global-route slew margin of 30% (design review, closure row 15). signoff 1.6d.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - release-1 (commit ``dd15571``)
     - release-3
   * - Synthesis to detailed placement
     - 24 minutes (rerun in cts-7)
     - 22 minutes
   * - Tree
     - 825 gate leaves, 265 leaf groups, 193 branches, 181 delay buffers
     - 1,604 gate leaves (1,507 copies of 257 gates), 293 leaf groups, 343 branches, 324 delay buffers
   * - Tree repair
     - setup +5.29 ps, hold -13.29 ps (RSZ-0060)
     - repair_design: 72 slew, 273 fanout and 12 capacitance violations, 2,105 buffers in 344 nets,
       1,108 cells resized; setup +4.75 ps, hold -20.87 ps (1,325 hold buffers, RSZ-0060); 43 minutes
   * - Global route, before its repair
     - setup -102.4 ps, TNS -4,282 ps, 212 slew and 6 capacitance violators
     - setup -107.0 ps at a data buffer write slot, hold -35.3 ps at FF (SRAM read address), 768 slew
       and 6 capacitance violators
   * - Global route, after its repair
     - setup +3.5 ps, hold +7.0 ps at FF, 957,409 um
     - setup -26.6 ps on 3 endpoints (TNS -50.9 ps), hold -6.0 ps at FF (SRAM read address) and
       +9.5 ps at SS, 5 slew and 0 capacitance violators, no overflow, 962,940 um; 51 minutes with the
       shift hold repair
   * - Detailed route
     - 0 violations, 807,251 um, 936,879 vias (36.8 min, 14 threads)
     - 0 violations after 46,090, 10,784, 9,805, ..., 118, 43, 7, 7, 1; 811,717 um, 965,315 vias
       (1 h 31.5 min, 14 threads)
   * - Flavour swap on the flow's extraction
     - setup -57.1 ps before, -10.2 ps after (192 cells to SLVT), hold +7.1 ps
     - setup -80.1 ps (TNS -908 ps) before, -37.1 ps after (360 cells to SLVT in two rounds; the third
       found no cell within the hold guard), 4 cells to RVT for hold, hold +5.6 ps

On the global routes after their repair (own reading in a session of its own, flow extraction
estimate, SS): clock pins over 75 ps of slew 215 of 19,375 (worst 92.9 ps at a response queue entry
register), ``core_clk`` register clock arrivals 321.9 to 400.5 ps, and port registers within 30.7 ps
after and 23.9 ps before their clock's mean (``u_port_reset/u_second`` at +23.5 ps). The three setup
misses run from ``u_link_control/flit_body[234]`` through two fanout buffers (21 and 30 sinks) to the
tracker's match and on to ``u_data_buffer/g_pair[1].word_high_q``: the fanout limit added a buffer
level to the match path that release-1 had met.

Sign-off
--------

Inside ``make signoff``, with ``--record`` (53.6 minutes, the RTL proof last):

.. code-block:: text

   SIGNOFF OPEN cni_rx (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: func SS setup -37.1 ps at ``u_data_buffer/g_pair[1].word_high_q[103]`` and -0.9 ps at
  ``word_high_q[102]`` (2 of 38,005 endpoints, -38.0 ps in all), from ``u_link_control/flit_kind[0]``
  to the tracker's match. In sign-off's path the flit kind's net reaches the match through nine buffers
  in series (``place8503``, ``u_tracker/place8490``, ``fanout9957``, ``fanout9956``, ``place8489``,
  ``fanout9877``, ``place8488``, ``fanout9831``, ``place8487``, ``fanout9811``), 0.42 to 0.94 ns: the
  fanout limit's buffers (``fanout*``) were strung behind the placement buffers instead of forming a
  shallow tree. Hold passes in both modes at every corner (+5.6 ps), shift passes. The
  response port paths from ``mrsp_ready`` that release-1 missed pass.
- clocks: clock slew 85.6 ps at TT on 46 of 17,611 clock pins (60 allowed; release-1 145.6 ps on 413),
  the worst at ``u_response_queue/g_response.g_entry[127].stored_slot[1]``. Port skew passes at every
  corner (release-1 52.0 ps at ``u_port_reset/u_second``).
- electrical: 12 slew violators at SS (worst 0.403 ns at ``u_response_queue/_8282_/A1``, 0.32 allowed)
  and 2 at TT; FF and capacitance pass (release-1: 84, 81 and 89). The two worst pins are on
  ``net8323``, a BUFx2 placement buffer driving 9 loads over 26 x 20 um.

routing, drc, lvs, ir (2.00% VDD, 2.86% VSS), power (120.6 mW at TT, 85.3 mW of it the SRAMs), bench
(17 of 17), coverage, mutants and gatesim (20 of 20) pass. The RTL proof passes with one of 54,974
compare points (``u_link_control.held_good``) resting on 20,000 random cycles rather than a proof.
``runs/signoff.csv`` is this run's record.

Own checks and targets
----------------------

Beside sign-off: ``SCAN SHIFT PASS: 8 chains, 253 bits each matched at 250 MHz``, ``X-SIM PASS: 28
control outputs known in every checked cycle``, ``LATENCY PASS limit 15``, and ``make handoff`` with
every check and case passing (models within their limits of flat timing at SS, TT and FF, plain
constraints within 0.0005 ps, pin table of 1,041 signal pins). ``make targets`` on sign-off's
extractions:

.. code-block:: text

   TARGET clock_insertion_ps/core_clk/slow 382.9 350 FAIL
   TARGET clock_skew_ps/core_clk/slow 90.8 80 FAIL
   TARGET clock_insertion_ps/core_clk/fast 261.9 350 PASS
   TARGET clock_skew_ps/core_clk/fast 74.7 80 PASS
   TARGET slvt_cell_pct 1.04 28 PASS
   TARGET core_utilization_pct 56.70 80 PASS
   TARGET m7_block_track_pct 41.02 66.67 PASS
   TARGET m7_reserved_tracks_with_signal 0 0 PASS

Lane clocks: insertion 145.6 to 165.0 ps at SS and 97.2 to 108.4 at FF, skew 19.2 to 34.3 ps. Gray
buses, lanes 0 to 3: skew 72.9, 59.8, 50.8, 47.1 ps at SS and 41.8, 34.0, 27.1, 26.0 at FF; delay
146.0, 107.1, 102.9, 97.9 ps at SS and 73.8, 54.6, 51.8, 49.4 at FF.

The layout picture ``runs/cni_rx_release.png`` is this run's final database, drawn by ``make
layout-image-final`` and reduced with ``convert build/flow/cni_rx_6_final.png -resize 1000x -colors 64``.

Against release-1
-----------------

The fanout limit and the new tree took the slew violators at SS from 84 to 12, the clock pins over
60 ps at TT from 413 to 46, port skew to a pass and ``core_clk`` skew at SS from 100.4 to 90.8 ps, and
made FF skew pass. Setup went the other way, from -0.5 to -37.1 ps: the fanout limit's buffers were
strung in series behind the placement buffers on the flit kind and flit body nets to the tracker's match,
which reached detailed routing at -26.6 ps, and the flavour swap could not take back the routed
-80.1 ps. The fix is at that cause: a shallow buffer tree on those nets (or the limit kept off nets
already buffered at placement), judged at global route.

Release bars
------------

``make release`` (``signoff run signoff/cni_rx.toml -j 8 --release``) ran on the same build once the
record was written (06:21 to 07:14, ``--out build/signoff/release``):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL cni_rx (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars take the three open checks as failures, with the same figures as the record, and the
record's 19 figures agree. Release 1.0 is therefore not cut, and no tag is set.
