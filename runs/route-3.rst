route-3: routing of the cts-4 database
======================================

The database of :doc:`cts-4` (trial 2) through global and detailed routing with the settings of
:doc:`route-2`, flow of commit ``b3c1d9d``, eight threads.

Global routing
--------------

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 13/30
   Total          4170165       1384021           33.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 962096 um
   5_1_grt                         1166           2993 850bcf2fd406df0ce792

No overflow after 13 extra iterations (19.4 minutes with pin access). After five iterations 144 GCells
overflowed, half of them at x = 160 to 200 um, y = 80 to 120 um, between the data buffer's SRAM pairs.

Timing on the global routes (``estimate_parasitics -global_routing``, a session of its own):

.. code-block:: text

   worst slack max -256.98
   worst slack min -111.40
   tns max -52264.90
   u_data_buffer/g_pair[1].u_high/u_macro/wd_in[98] (fakeram_256x128) 1370.48 1627.46 -256.98 (VIOLATED)
   u_data_buffer/g_pair[1].u_low/u_macro/ce_in (fakeram_256x128) 1301.27 1508.11 -206.84 (VIOLATED)
   u_data_buffer/used[27]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1272.26 1446.04 -173.78 (VIOLATED)
   u_data_buffer/g_pair[0].u_high/u_macro/addr_in[2] (fakeram_256x128)  724.64  613.25 -111.40 (VIOLATED)

Setup reads 176 ps worse than on placement parasitics (-81.3 ps), and every one of the fifteen worst
setup endpoints is in the data buffer: the SRAM write data, address and chip enable, and its allocation
vector ``used``. The SRAM inputs come from the data buffer's inputs (``flit_body``, the write slot and
the pair's write enable) through the write-or-read address multiplexer, with no register between, so each
is a path from the registers ahead of the data buffer to the SRAM pins in one cycle. The hold misses are
on the same SRAMs' address and the response queue's write data, where the skew step of :doc:`cts-4` set
the clock late.

Detailed routing
----------------

Eight threads, peak 29.9 GB. Pin access took 10 minutes, then:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0
     - 40,772
     - 45.2
   * - 1
     - 9,128
     - 46.2
   * - 2
     - 8,318
     - 37.8
   * - 3
     - 900
     - 18.1
   * - 4
     - 262
     - 3.9
   * - 5
     - 124
     - 1.5
   * - 6
     - 104
     - 1.5
   * - 7
     - 74
     - 1.6
   * - 8 to 11 (guide tiles)
     - 72, 19, 4, 4
     - 10.2
   * - 12 (stubborn tiles)
     - 0
     - 1.8

Detailed routing ended clean after 12 passes and 2 h 48 min (10,731 s with pin access).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 19:34:26, elapsed time = 02:47:49, memory = 24728.52 (MB), peak = 29907.94 (MB)

After pass 2 the violations were end-of-line keep-out (1,551 on M2, 1,112 on M4), spacing (940 on M3)
and shorts (341 on M2, 350 on M3, 337 on M4). After pass 7 the 74 left were spread over M1 to M5.
The first three passes took 129 of the minutes, at about 26 GB. ``check_antennas`` on the routed
database found no net or pin violation (ANT-0002, ANT-0001).

Final steps and GDS
-------------------

Fill cells, the final report and the GDS came from the stock steps (``do-5_3_fillcell`` to ``do-gds``),
without the ECO step, which has not run yet. The first final report stopped in OpenSTA's SPEF reader:

.. code-block:: text

   [ERROR STA-1670] /work/main/build/flow/results/asap7/cni_rx/base/6_final.spef line 61524, syntax error
   *61510 sram_clock_u_data_buffer_g_pair\_0\__u_high_u_macro_net

The SRAM clock buffers of ``flow/post_cts.tcl`` were named from the escaped instance names and kept
their backslashes. The hook now drops them, and ``flow/final_report.tcl`` renames such nets and buffers
of a database built before (commit ``1c8de01``). The report then ran, and the GDS was written.

The flow's own drop analysis (the platform's source model, not the bump positions that sign-off uses)
read 7.49% on VDD and 7.15% on VSS:

.. code-block:: text

   Worstcase IR drop: 4.72e-02 V
   Percentage drop  : 7.49 %

.. image:: cni_rx_routed.png
