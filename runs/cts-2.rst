cts-2: chains stitched by clock leaf, SRAM clock buffers
========================================================

The same tree, on the RTL of commit ``e1aff3b``, with the fixes of :doc:`cts-1` in ``flow/post_cts.tcl``.
On the tree of cts-1 (no repair), the new stitching and the SRAM buffers changed the hold misses at FF
as follows.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - cts-1
     - cts-2
   * - Scan inputs (SI)
     - 4,675, worst -116.4 ps
     - 338, worst -55.2 ps
   * - SRAM inputs
     - about 1,000, worst -187.3 ps
     - 751, worst -118.6 ps
   * - Data inputs (D)
     - 368, worst -117.9 ps
     - 411, worst -117.9 ps

.. code-block:: text

   [INFO FLW-0951] Stitched 17315 scan flops again by clock leaf into 8 chains of 738, 738, 738, 738,
     3591, 3591, 3591, 3590, removing 20 link buffers.
   [INFO RSZ-0046] Found 2133 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2500 hold buffers.
   Took 291 seconds: repair_timing ... -hold
   worst slack max -154.12
   worst slack min -20.40

Hold repair took 291 seconds instead of stalling. Setup, however, fell to -154 ps: the new links were
unbuffered, and a flop output that also fed a distant scan input switched with 389 ps of slew
(``u_response_queue/g_response.g_head[0].select[43]``, 206 ps to QN). ``repair_design`` on that
database took 59 s and brought setup to -84.7 ps (TNS -43.1 to -14.8 ns), and 30 passes of setup
repair to -35.3 ps.

Fix: the tree step now ends after the edits, and a step of its own (``flow/cts_repair.tcl``) reads the
constraints with the tree built and runs ``repair_design``, setup repair and hold repair. In the tree's
own session ``repair_design`` stopped with ORD-2018 on a pin of a removed link buffer.

The clock skew and insertion of cts-1 are unchanged by these fixes: they miss the specification's 80 ps
and 350 ps (see the README).
