route-1: global routing of the first full pass
==============================================

Global routing of the database of :doc:`cts-3` (attempt 3), with M7 one third blocked for the mesh links
and the platform's layer adjustment of 0.25.

.. code-block:: text

   [INFO GRT-0004] Blockages: 69530
   [INFO GRT-0019] Found 2939 clock nets.
   [WARNING GRT-0281] Net scan_en has a large fanout of 17575 terminals.
   M2  Horizontal   950349   682695  28.16%
   M6  Horizontal   854788   580009  32.15%
   M7  Vertical     581127   393595  32.27%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_response_queue\/g_response.g_entry\[102\].entry_clk

The congestion reports list the GCells with overflow every five iterations: 64, 54, 21, 7 and 3 after
5, 10, 15, 20 and 25 iterations. The last three lie at x = 39.9 to 45.0 um, y = 53.0 to 61.6 um, beside
the response queue's SRAMs, with an overflow of 1, 1 and 4 tracks. Their nets are the response queue's
entry logic, its gated entry clocks (on double-spacing rules) and ``scan_en``. The router then ran two
more rounds of 30 iterations, taking the double-spacing rule off 22 gated clock nets, and had not
removed the last overflow after 33 minutes, when the run was stopped to leave time for this landing.
Detailed routing, GDS and the sign-off run were not reached.

Diagnosis and fixes for the next run:

- ``scan_en`` (and ``scan_mode``) were never buffered, because the functional constraints hold them
  constant and repair skips constant nets. One net of 17,575 pins crosses every GCell of the core. The
  repair step now lifts their case analysis, so they get a buffer tree (commit ``c94b655``, not yet run).
  Unbuffered, ``scan_en`` would also fail sign-off's slew, capacitance and fanout limits.
- The remaining overflow sits in the response queue's entry logic, which placement packed into a dense
  disc left of the die's centre (visible in ``runs/cni_rx_cts.png``), where its 128 gated entry clocks
  and its SRAM pins meet. If it stays after the fix above, the next step is padding or a lower density
  for that module, judged at global routing.
