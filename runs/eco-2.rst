eco-2: flavour swaps on the routed database
===========================================

The ECO of :doc:`eco-1` repaired setup and hold with new and resized cells, and its detailed route then
had to redo every signal wire (about three hours). ASAP7's LVT, SLVT and RVT cells share outline and pin
shapes, so a cell can take another flavour on a routed database with no new wire and no move. The fill
stage now does that before placing the fill (``flow/vt_swap.tcl``): cells on the worst path to each
failing setup endpoint take their SLVT twin, then cells on failing hold paths take their RVT twin. The
script compares the twins' outlines and pin shapes cell by cell and skips any that differ (none did).

Trials on route-3's routed database (``5_2_route.odb``) with the flow's extraction, both corners loaded,
four threads. Extraction takes about 8 minutes and the swaps about 12.

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule
     - Swapped
     - Setup (ps)
     - Setup TNS (ns)
     - Hold (ps)
   * - route-3
     - none
     - none
     - -213.2
     - -59.9
     - -114.7
   * - 1
     - SLVT on failing setup paths where the cell's output has no hold miss
     - 2,739 to SLVT
     - -134.2
     - -1.6
     - -114.3
   * - 2
     - SLVT where the cell's output keeps 20 ps of hold slack
     - 2,534 to SLVT
     - -157.3
     - -4.8
     - -114.3
   * - 3
     - SLVT with a 10 ps hold guard, then RVT on failing hold paths where the output keeps 30 ps of
       setup slack; endpoints keep their cells
     - 2,289 to SLVT, 1,721 to RVT
     - -150.8
     - -2.3
     - -83.7

Trial 3 is the flow's rule. Its rounds:

.. code-block:: text

   [INFO FLW-0992] Setup round 1: 691 failing endpoints, 1835 cells to SLVT.
   worst slack max -161.28
   [INFO FLW-0992] Setup round 4: 122 failing endpoints, 86 cells to SLVT.
   worst slack max -150.78
   [INFO FLW-0994] Hold round 1: 849 failing endpoints, 1482 cells to RVT.
   worst slack min -92.50
   [INFO FLW-0994] Hold round 4: 481 failing endpoints, 51 cells to RVT.
   worst slack min -83.72

The setup misses left are at the data buffer's SRAM address and write data inputs of pair 1, and the hold
misses at the SRAM address inputs of pair 0, where the SRAM clock and its long feed set the slack. Those
need new cells, and so a detailed route. Sign-off has not read a swapped database from this trial.
