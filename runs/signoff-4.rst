signoff-4: the whole sign-off run on route-7 with the fixed fill stage
======================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit ``2a1927e``, in the build folder of :doc:`route-7` and
:doc:`signoff-3`. Its stamps kept synthesis to detailed routing and rebuilt the fill stage (extraction in
a session of its own, then the same flavour swaps: 500 cells to SLVT, 376 to RVT, setup -64.9 ps and hold
-24.8 ps on the flow's extraction, every routed net's wires unchanged), the final database and GDS, and
then ran ``signoff run signoff/cni_rx.toml -j 8 --record`` (signoff 1.6d, 15:31 to 16:27) with our own
checks beside and after it.

.. code-block:: text

   [INFO FLW-0993] 500 cells swapped to SLVT for setup, 376 to RVT for hold.
   [INFO FLW-0997] All 64405 signal nets with two or more pins keep their detailed wires.
   [INFO FLW-0989] All 64405 routed nets keep their wires as they were.
   PASS def_split_short_ends: 0 short end segments split off among 797964 segments; 0 left

   SIGNOFF OPEN cni_rx (not signed off): 24 passed; open: rtl, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that failed in :doc:`signoff-3` on the lost patches and short wire ends passes: ``routing``
(0 router violations, no open, no short), ``drc`` (0 markers in the judged rules on 73 of 364 windows),
``lvs`` (7 of 7, ``gds/wires`` included). The four open checks stand in ``signoff/pending`` with their
figures. ``runs/signoff.csv`` holds this run's 17 figures (the same values as signoff-3's).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Check
     - Result
     - Note
   * - lock, design, size, structure, placement, grid, macros, equiv, crossings, parasitics, corners,
       sdc, constrained, exceptions, power, goals
     - pass
     - Power 117.9 mW on the workload at TT, 85.3 mW of it in the macros. Goal: 255.57 Gb/s of flits
   * - bench, coverage, mutants, gatesim
     - pass
     - 17 of 17 bench runs; lines and branches 100%; mutants 93.3% and 85.0% (control); gate-level
       simulation 20 of 20 on the synthesized and the final netlist
   * - routing, drc, lvs
     - pass
     - 818,738 um of wire, 942,947 vias; 0 router violations; DRC on 73 windows
   * - ir
     - pass
     - 1.99% on VDD, 2.84% on VSS (at most 3%), at the request queue's register file
   * - rtl
     - open, 6 of 7
     - As signoff-3: all proved but 10 compare points; ``random`` finds 9 differences in cycle 0 at
       ``reg_rdata[23]`` to ``[31]``
   * - slack
     - open, 33 of 39
     - As signoff-3 (table there): func SS setup -59.7 ps on 5 endpoints, hold -24.8 ps at FF on 53,
       shift hold -21.2 ps at SS on 8
   * - clocks
     - open, 29 of 34
     - Port skew 58.5 ps at SS (at most 47.05) on 5 of 505 port registers; clock slew 250.0 ps at TT on
       29 pins of ``u_response_port/data_payload``
   * - electrical
     - open, 1 of 13
     - 452 slew misses at SS, 25 capacitance misses (hold buffers of the data buffer)

The timing figures equal signoff-3's to the picosecond: the dropped patches there had changed the
router's and the DRC deck's view of the wires, not the extracted parasitics.

Our own checks
--------------

Beside the run: ``SCAN SHIFT PASS: 8 chains``, ``X-SIM PASS: 28 control outputs known in every checked
cycle``, ``LATENCY PASS limit 15`` and the hand-off views with ``PASS every model``. After it, ``make
targets`` gave the same figures as in signoff-3, line for line for the Gray buses:

.. code-block:: text

   TARGET clock_insertion_ps/core_clk/slow 439.3 350 FAIL
   TARGET clock_skew_ps/core_clk/slow 122.7 80 FAIL
   TARGET clock_insertion_ps/core_clk/fast 291.5 350 PASS
   TARGET clock_skew_ps/core_clk/fast 101.3 80 FAIL
   TARGET slvt_cell_pct 1.10 28 PASS
   TARGET core_utilization_pct 56.67 80 PASS
   TARGET m7_block_track_pct 41.96 66.67 PASS
   TARGET m7_reserved_tracks_with_signal 0 0 PASS

Every lane clock passes (insertion 197.1 to 210.1 ps and skew 14.9 to 38.7 ps at SS), and the four Gray
buses pass at both corners: skew 46.8 to 108.5 ps at SS and 24.2 to 72.3 ps at FF, delay 94.2 to
139.8 ps at SS and 48.3 to 70.7 ps at FF. Only these ranges were kept, not each bus's line. The
signoff-3 record gives 54.9 ps as the largest delay at FF, against 70.7 ps here.

The layout picture ``runs/cni_rx_routed.png`` is drawn from this run's final database by ``make
layout-image-final`` and reduced as in :doc:`route-7`.
