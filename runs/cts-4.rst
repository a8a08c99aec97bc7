cts-4: SRAM clocks from the clock gates' level, with useful skew
================================================================

The SRAM clock pins leave the tree for its build and join it afterwards (``flow/post_cts.tcl``). Until
this run each SRAM had a BUFx4 fed from the input net of the nearest ungated leaf buffer. Timing of
the :doc:`route-2` database showed why every SRAM input needed hold buffers:

.. code-block:: text

     16   52.9   87.7   60.0  408.7 ^ clkbuf_5_27_0_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
      2   52.6  180.7  150.7  559.4 ^ sram_clock_u_response_queue_u_high_u_macro/Y (BUFx4_ASAP7_75t_L)
                144.4   25.9  585.3 ^ u_response_queue/u_high/u_macro/wclk (fakeregfile_128x64)
                              -105.3   slack (VIOLATED)

Each SRAM clock pin loads 25 fF, so the BUFx4 slewed 181 ps, and the ungated leaves sit about 100 ps
below the clock gates' level of the tree (five balancing buffers on the register branch). The registers
that write the SRAMs are mostly behind clock gates and were clocked at 355 ps, the SRAMs at 585 ps.

Three trials on the tree of :doc:`cts-3` (same placement, RTL of commit ``e1aff3b``), each followed by
the repair step. Figures are from the repair step's own timing (SS setup, both corners hold, placement
parasitics). The SRAM figures of trials 1 and 2 are after hold repair, those of trial 3 before it.

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM clock feed
     - SRAM clock arrival (ps)
     - Worst SRAM input setup (ps)
     - Hold repair
     - After repair
   * - route-2
     - BUFx4 from an ungated leaf's input
     - 546 to 589
     - -3.6 (data buffer)
     - 2,637 endpoints, -184.6 ps, TNS -73.0 ns; cap reached at 1,315 buffers
     - setup -81.3 ps, hold -105.3 ps
   * - 1
     - BUFx12 from the nearest leaf net that clocks clock gates
     - 375 to 464
     - -172.4 (data buffer, ``wd_in``)
     - 2,133 endpoints, -140.0 ps, TNS -34.0 ns; 43 buffers
     - setup -172.4 ps (TNS -18.1 ns), hold -20.1 ps
   * - 2
     - as 1, then BUFx2 stages ahead of the clock buffer while the SRAM's inputs miss setup by less than
       20 ps and its reads keep 60 ps
     - 428 to 641, 45 stages in 12 rounds
     - +21.0
     - 2,342 endpoints, -181.1 ps, TNS -78.3 ns; cap reached at 1,315 buffers
     - setup -81.3 ps (TNS -7.4 ns), hold -106.2 ps (TNS -26.2 ns left in the repair)

Trial 2 (``flow/sram_skew.tcl``, run from ``flow/cts_repair.tcl`` after the electrical repair) goes on to
routing. Its SRAM figures before hold repair:

.. code-block:: text

   [INFO FLW-0962] Added 45 clock buffers ahead of the SRAMs in 12 rounds.
   SRAM u_data_buffer/g_pair[0].u_high/u_macro   clock  617.3 ps, input setup   22.6 ps, read setup  398.2 ps
   SRAM u_data_buffer/g_pair[0].u_low/u_macro    clock  525.5 ps, input setup   32.1 ps, read setup  474.4 ps
   SRAM u_data_buffer/g_pair[1].u_high/u_macro   clock  640.7 ps, input setup   30.0 ps, read setup  391.6 ps
   SRAM u_data_buffer/g_pair[1].u_low/u_macro    clock  567.0 ps, input setup   21.0 ps, read setup  458.1 ps
   SRAM u_request_queue/u_high/u_macro           clock  435.2 ps, input setup  112.7 ps, read setup  483.8 ps
   SRAM u_response_queue/u_high/u_macro          clock  457.7 ps, input setup   34.3 ps, read setup  502.4 ps
   SRAM u_snoop_queue/u_high/u_macro             clock  428.5 ps, input setup  263.1 ps, read setup  527.9 ps

The data buffer's SRAMs have no window: clocked early enough for hold on their short write-data and
address paths, their long write-data paths miss setup by up to 172 ps; clocked late enough for setup,
the short paths miss hold by up to 181 ps. The hold repair cap is reached on those pins, and
the rest of their hold misses are left to the ECO step on the routed database. The lasting fix is a
register stage on the data buffer's write data, an RTL change that this report gives the reason for,
not yet made.

A first trial of the skew step ran before ``repair_design``, read the unrepaired read paths, and put the
response queue's SRAMs at 587 ps (59 stages). The step now follows the electrical repair.
