release-8: the core_clk tree in SLVT and a second slew mend pass, to sign-off
=============================================================================

Release-7's layout missed setup by 0.58 ps at SS on the enable of one clock gate copy, had 7 slew pins
at SS (worst 0.3959 ns) and left ``core_clk`` at 365.6 ps of insertion and 80.1 ps of skew at SS. Two
stages of the routed database change:

- The flavour swap (``flow/vt_swap.tcl``, commit ``dd3091b``) first gives every buffer and clock gate
  of the ``core_clk`` tree its SLVT twin, then runs its setup and hold rounds as before. The rounds
  leave cells that drive a clock alone, and the last setup miss of release-7 ended on such a cell.
- The slew mend (``make slew-fix``, commit ``a027761``) runs a second pass on the first pass's rerouted
  database, since that route had taken two gate enable nets past the limit.

Both ran in release-7's build folder, on the same RTL (commit ``5fc3802``), signoff 1.6d, 15 cores.
The stages from synthesis to ``make route-fix`` are release-7's and did not run again. The comment
on the flavours in the configuration's DESIGN section changed with ``dd3091b``; its commands and
settings did not, and the stamps of those stages were written again for it without running them.

Probe on release-7
------------------

On release-7's final database with sign-off's extractions, one corner a session, the swap of the
tree's 2,719 cells (LVT to SLVT: 347 BUFx16f, 283 BUFx4, 212 BUFx4f, 124 BUFx24, 96 BUFx12, 998 ICGx5,
650 ICGx3, 8 ICGx6p67DC, 1 ICGx8DC) gave:

.. list-table::
   :header-rows: 1

   * - ``func`` constraints
     - LVT tree (release-7)
     - SLVT tree
   * - ``core_clk`` insertion, SS
     - 365.6 ps
     - 316.9 ps
   * - ``core_clk`` skew, SS
     - 80.1 ps
     - 69.6 ps
   * - ``core_clk`` insertion and skew, FF
     - 243.0, 63.3 ps
     - 230.6, 62.6 ps
   * - Setup, SS
     - -0.58 ps
     - +10.40 ps
   * - Hold, FF
     - +3.49 ps
     - +6.27 ps

With the shift constraints, hold at FF went from +7.75 to +9.81 ps. The lane trees pass their limits in
LVT (169.5 ps of insertion at most) and keep it.

First sign-off: the tree alone
------------------------------

The new flavour swap on release-7's slew-mended database read -55.90 ps before the swaps, -45.81 ps
after the tree's, and +3.46 ps after three setup rounds (227, 23 and 8 cells), with hold at +9.08 ps.
``make signoff SIGNOFF_ARGS=--record PIN_TABLE_RUN=release-8`` on that layout (14:10 to 14:44) ended
``SIGNOFF FAIL``: setup passed everywhere, so release-7's setup row stood with nothing under it, and
the electrical check read

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst u_response_queue/g_response.g_entry[87].u_gate/u_icg_clone2/ENA 0.3965 ns (at most 0.32), u_response_queue/g_response.g_entry[87].u_gate/u_icg_clone1/ENA 0.3868 ns (at most 0.32)

0.6 ps over release-7's 0.3959 ns, since the SLVT gates' enable pins load the net a little more.
``make targets`` passed every target (316.9 ps and 69.6 ps at SS). The net is
``u_response_queue/g_response.start[87]``: an AND3x1 drives 28.3 fF of wire from (75, 34) to the
gate copies up to (116, 35) um. On sign-off's extraction an AND3x1 in SLVT gave 346 ps at its far pin,
an AND3x2 223 ps, so the driver needs the larger size and a new route, which the slew mend does.

Slew mend, second pass
----------------------

``make slew-fix`` (14:20 to 15:04): the first pass equals release-7's (6 leaves, 4 resized and 2 split;
23 nets over 256 ps, 21 drivers resized and 2 nets split; 83 nets routed again, 2,344 violations in the
first router pass and 0 after 13). On the extraction of its result the second pass found

.. code-block:: text

   [INFO FLW-0961] 1 clock leaves over 65 ps of slew: 1 resized, 0 split.
   [INFO FLW-1001] u_response_queue/g_response.start\[87\] (395.9 ps at SS): u_response_queue/_7053_ from AND3x1_ASAP7_75t_L to AND3x2_ASAP7_75t_L, 223.2 ps.
   [INFO FLW-0982] u_response_queue/_3843_ (365.5 ps at SS): slew_fix2_far_buf14690 at (115.2, 30.3) um drives 3 of its sinks.
   [INFO FLW-1003] 7 signal nets over 256 ps at SS: 4 drivers resized, 3 nets split.
   [INFO FLW-0971] 20 nets touched: 3 new cells, 5 resized or moved.

The leaf was ``g_entry[92]``'s gate copy ``u_icg_clone1`` (ICGx8DC). ``_3843_`` is the enable of
``g_entry[102]``'s gate copies, which the first pass had sized for 143 ps on the old wires. The route
of the 20 nets counted 656, 130, 104, 65, 35, 35, 1, 1 and 0 violations (9 passes, 17 min on 14
threads).

The flavour swap, fill and final stages then ran from 15:04 to 15:12 with the same figures as above
(-55.03 ps before the swaps, -45.07 ps after the tree's, +3.46 ps after three rounds of 227, 23 and 8
cells, hold +9.08 ps, no cell to RVT). The flow's extraction of the final database showed no slew
violator at SS (``g_entry[87]``'s enable 223.4 ps, ``g_entry[102]``'s 64.1 ps).

Sign-off
--------

The pending list held only the electrical row, and it was emptied before this run. ``make signoff
SIGNOFF_ARGS=--record PIN_TABLE_RUN=release-8`` (15:13 to 15:48), with ``make scan-shift``, ``make
x-sim``, ``make latency``, ``make handoff``, ``make port-timing`` and ``make x-sim`` on the final
netlist beside it and ``make targets`` after it, exited 0. ``runs/signoff.csv`` is this run's record.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 278 s
   PASS  slack        42 of 42 items passed, 284 s
   PASS  clocks       34 of 34 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 1131 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  rtl          7 of 7 items passed, 1503 s
   SIGNOFF PASS cni_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release-7
     - Release-8
   * - Setup, worst (func, SS)
     - -0.58 ps
     - +3.46 ps (``u_data_buffer/used[174]`` to ``used[183]``)
   * - Setup at TT and FF (func)
     - +103.7, +156.3 ps
     - +110.3, +160.7 ps
   * - Hold, worst
     - +3.8 ps (shift, FF)
     - +3.6 ps (shift, FF, ``reg_addr[13]``); func +9.1 ps at FF
   * - Slew pins over 0.32 ns
     - 7 at SS (0.3959 ns)
     - none (worst 0.256 ns at SS)
   * - Clock slew at TT
     - 58.0 ps
     - 55.8 ps
   * - Port skew, ``core_clk`` at SS
     - 33.8 ps
     - 29.3 ps
   * - Mean ``core_clk`` arrival, SS and FF
     - not read
     - 260.6, 181.3 ps
   * - ``core_clk`` insertion, SS and FF (``make targets``)
     - 365.6, 243.0 ps
     - 316.2, 230.6 ps
   * - ``core_clk`` skew, SS and FF (``make targets``)
     - 80.1, 63.3 ps
     - 68.9, 62.6 ps
   * - Drop, VDD and VSS
     - 2.01%, 2.86%
     - 2.01%, 2.87%
   * - Power on the workload, TT
     - 120.7 mW
     - 123.1 mW (leakage 1.51 mW)
   * - Wire
     - 824,534 um
     - 824,391 um
   * - SLVT share
     - 1.31%
     - 5.15% (3,414 of 66,265 cells)

The latest ``core_clk`` register at SS is still ``u_response_queue/g_response.g_entry[115].stored_slot[3]``
and the earliest ``u_data_buffer/g_pair[1].word_low_q[79]``. The lane clocks read as in release-7
(31.9 to 33.3 ps of skew and 157.3 to 169.2 ps of insertion at SS). The Gray buses are timed at
``core_clk``'s first synchronizer flops, so their skew moved with the tree: 48.2 to 68.6 ps at SS and
27.0 to 40.6 ps at FF (release-7 48.2 to 68.3 and 27.0 to 39.9), delay unchanged (95.4 to 120.3 ps at
SS). Core utilization 57.02%, M7 38.86% of the tracks and none of the reserved ones. The RTL proof
proves 17,882 of 17,883 registers' next states, and 64 random runs of 20,000 cycles show no
difference, as in release-7.

The own checks: ``TRACE PASS`` (8 chains, 738 flops on each lane clock and 3,661 on ``core_clk``,
17,596 scan flops, all on a chain), ``SCAN SHIFT PASS: 8 chains, 253 bits each matched at 250 MHz``,
``X-SIM PASS: 29 control output bits known in every checked cycle`` on the synthesized netlist and on
the final netlist, ``LATENCY PASS limit 15``, and ``make handoff`` with every check passing and its six
cases failing as required. ``make port-timing`` (SS): mesh outputs +126.3 ps, ``mreq_ready`` +36.9 ps,
``mrsp_ready`` +17.8 ps, transmit outputs +142.5 ps, lane inputs +360.9 ps; hold at FF +15.8 ps at
least (``mrsp_ready``).

``make release`` (15:49 to 16:18) ran the release bars on the same folder:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cni_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

The layout was not rebuilt from an empty build folder at these commits.
The layout picture ``runs/cni_rx_release.png`` is this run's final database, drawn by ``make
layout-image-final`` and reduced with ``convert build/flow/cni_rx_6_final.png -resize 1000x -colors
64``.
