release-6: the repaired RTL from an empty build folder to sign-off
=================================================================

``make final`` in the working clone on a build folder that started empty on a new machine, signoff 1.6d,
with the RTL of commit ``5fc3802`` (function-6's three repairs). Synthesis to the tree repair ran from
04:24 to 05:22 (synthesis 2 min 23 s, global placement 10 min, tree repair 37 min). Their inputs are the
same at commit ``a87de8c``.

The global-route stage ran twice. Its first pass, with the script of ``4e29062``, ended at setup
-18.1 ps, hold -38.3 ps at FF on a scan input of the response queue and 14 slew violators at SS. The
hold repair had ended at +1.2 ps, and the leaf resize that follows it moved two leaves (84.9 ps to
65.8 ps) and their registers' clock. The worst slew violator, 393 ps, was the input of a buffer of the
second split round. That detailed route was stopped at once. Commit ``a87de8c`` adds a last pass to
the stage (electrical, hold and setup repair, incremental route, a third split round), and the stage
ran again from 06:06 to 06:41.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - release-5
     - release-6
   * - Tree repair
     - 1,943 buffers, 1,329 hold buffers, setup +3.55 ps, hold -13.89 ps
     - 1,967 buffers in 267 nets, 1,338 hold buffers, setup +2.77 ps, hold -13.51 ps
   * - Global route before its repair
     - setup -119.2 ps, 571 slew and 10 capacitance violators at SS
     - setup -112.7 ps, hold -29.1 ps at FF, 557 slew and 3 capacitance violators at SS
   * - First electrical repair, first split round
     - 778 buffers in 417 nets, 339 resized; 84 nets split
     - 649 buffers in 350 nets, 326 resized; 88 nets split
   * - Timing repairs
     - 430 hold buffers
     - 254 hold buffers, hold +1.2 ps at their end
   * - Second electrical repair, leaf resize, second split round
     - 15 buffers; 8 nets split
     - 20 buffers in 10 nets; 2 leaves one size up; 18 nets split
   * - Last pass (new)
     - none
     - 40 buffers in 22 nets, 2 resized; 6 hold buffers (hold -38.3 ps to +10.0 ps); 3 nets split
   * - Global route, after its repair
     - setup -0.8 ps, hold -5.0 ps at FF, 0 slew violators
     - setup -9.4 ps on 1 endpoint (``u_response_queue/g_response.g_entry[18].u_gate/u_icg_clone3/ENA``,
       TNS -9.38 ps), hold +5.4 ps at FF and +26.0 ps at SS, 9 slew and 0 capacitance violators at SS
   * - Overflow
     - none in the final congestion report
     - none in the final congestion report (0 on every layer); the last incremental route's report
       lists 4 gcells one track over in the response queue near (118, 25) um
   * - Shift hold session
     - 10 hold buffers
     - 10 hold buffers (25 endpoints behind the register port's inputs)

The nine slew violators after the stage lie on two nets of the response queue, the enables of two
entries' gate copies with one other gate each (``start[127]``, up to 544.7 ps, and ``start[27]``, up to
354.7 ps). ``start[127]`` comes from an AND3x1 at x = 68 um and reaches three gate copies up to
x = 130 um. Before the third split
round no net there read more than 270 ps. The incremental route of that round moved these nets onto
longer paths through the hot spot near (118, 25) um, which no later step repairs.

Detailed route
--------------

First try, from 06:41 on 14 threads with the flow of ``a87de8c``. The violation counts after each
iteration were 47,865, 12,337, 11,058, 1,460, 566, 412, 307, 258, 166, 142, 106, 79, 45, 45, 12, 12, 2
(iteration 16) and 1 from iteration 21 on, a short on M2. Its stubborn-tile iterations then took up to
22 minutes each without removing the short, and the run was stopped in iteration 53 at 09:28.

The short, from the router's report of iteration 50:

.. code-block:: text

   violation type: Short
           srcs: net:net8345 net:u_response_queue/_1020_
           bbox = (121.3150, 25.5600) - (121.3250, 25.5780) on Layer M2

It lies in ``u_response_queue/_5865_`` (OA22x2, at x = 121.014 um), between its pins A1 (``net8345``)
and A2 (``u_response_queue/_1020_``), 54 nm apart. In the routed DEF, ``net8345`` leaves A1 on M2 to
the west from x = 121.311 um, and ``_1020_`` leaves A2 on the same M2 track to the west, to a V2 at
x = 121.329 um, so the two wire ends overlap by 10 nm.

Second try, with commits ``0b310e9`` and ``0d3e704`` (``make final`` from the global-route stamps):

- ``make route``, 14:57 to 16:25 on 14 threads, stops the router after 25 passes
  (``DETAILED_ROUTE_END_ITERATION``). The counts repeat those of the first try to the pass, and it
  ends with the same short (1 h 31 min 50 s, 824,166 um of wire).
- ``make route-fix`` (``flow/route_fix.tcl``) moves ``_5865_`` one site (54 nm) west, into a free
  site inside its nets' guides, destroys the wires of its five nets, and routes them again on the
  routed database. Its first run stopped ten minutes in with DRT-1231 on a tracker register's D pin
  that it had not touched, so ``flow/no_access_retry.sh`` was added: attempt 1 stopped on that pin
  again, attempt 2 (with that register's five nets unrouted too) on a response queue register's D
  pin after 500 violations in its first pass, and attempt 3, with 15 nets to route again, ended clean
  after 14 passes in 38 min 46 s (557, 326, 318, 59, 38, 38, 9, 9, 4, 1, 1, 1, 1, 0), with 0
  antenna violations and every one of the 67,461 signal nets routed. The stage ran from 16:27 to
  17:53. In the router's reloaded view of the routed database the first pass counts 500 to 557
  violations over M2 to M7 although it routes only 10 to 15 nets; where they come from was not
  looked into.

Flavour swap and final stage
----------------------------

The flavour swap (``flow/vt_swap.tcl``) read -52.6 ps of setup (TNS -848.0 ps) and +7.05 ps of hold
on the flow's extraction of the mended database. Its four rounds left -5.7 ps on
``u_data_buffer/g_pair[1].word_high_q[105]``, still gaining 3 to 4 ps a round, so commit ``7d62286``
allows eight: rounds 5 to 7 left -4.5, -2.2 and +1.45 ps, with 334 cells to SLVT in all and none to
RVT (hold +7.05 ps). The fill and final stages then ran to the GDS (18:14 to 18:28).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit ``7d62286`` (signoff 1.6d), 18:28 to 19:06, with
``make scan-shift``, ``make x-sim``, ``make latency`` and ``make handoff`` beside it and ``make targets``
after it (to 19:13). ``runs/signoff.csv`` is this run's record.

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 657 s
   PASS  slack        42 of 42 items passed, 660 s
   FAIL  clocks       32 of 34 items passed, 1374 s
           fail slew/func/TT: 181.25 ps (at most 60), u_response_queue/g_response.g_entry[97].stored_slot[1]$_DFF_P_/CLK; 10 of 17612 pins over
   PASS  routing      6 of 6 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 1706 s
   PASS  drc          3 of 3 items passed, 1820 s
   PASS  gatesim      22 of 22 items passed, 1845 s
   PASS  rtl          7 of 7 items passed, 2292 s
   SIGNOFF FAIL cni_rx (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, placement, size, structure, design, grid, equiv, crossings, LVS, parasitics, corners, macros,
bench (18 of 18), power, constrained, exceptions, SDC, coverage, mutants and goals pass as well.
Figures: setup +1.447 ps at SS in func (``u_link_control/flit_body[228]`` to
``u_data_buffer/g_pair[1].word_high_q[105]``), hold +3.4 ps (shift, FF; func +7.0 ps at FF), port skew
32.8 ps at SS on ``core_clk`` (47.05 allowed), 824,232 um of wire and 0 router violations, drop 2.01%
on VDD and 2.86% on VSS, 120.6 mW at TT (85.3 mW of it the SRAMs), 58,212 synthesized cells. The RTL
proof passes with 1 of 55,766 compare points resting on 20,000 random cycles
(``u_link_control.held_good``). The electrical check fails on 13 slew pins at SS (worst 0.5553 ns at
``u_response_queue/g_response.g_entry[127].u_gate/u_icg_clone2/ENA``) and 4 at TT, none at FF, on the
two gate enable nets that the global routes had left over the limit; capacitance passes.

The clock slew miss is new. Its worst pin hangs on the leaf of
``u_response_queue/g_response.g_entry[97].u_gate/u_icg_clone2`` (ICGx3 at (118.9, 33.2) um), whose five
registers lie between x = 111.5 and 123.4 um and y = 23.2 and 44.8 um, across the hot spot near
(118, 25) um; none of its nets was routed again by ``make route-fix``. Which leaf the other five pins
over the limit hang on was not read. The same register sets ``core_clk``'s late end in ``make targets``:

.. code-block:: text

   core_clk: 14664 sinks, late 285.4 to 422.8 ps (u_data_buffer/g_pair[1].word_low_q[79]$_DFF_P_/CLK to u_response_queue/g_response.g_entry[97].stored_slot[1]$_DFF_P_/CLK), early 247.2 to 365.5 ps
   TARGET clock_insertion_ps/core_clk/slow 422.8 350 FAIL
   TARGET clock_skew_ps/core_clk/slow 137.4 80 FAIL
   TARGET clock_insertion_ps/core_clk/fast 282.2 350 PASS
   TARGET clock_skew_ps/core_clk/fast 102.5 80 FAIL

Every other target of ``make targets`` passes: lane clocks 31.9 to 33.4 ps of skew and 157.3 to
169.0 ps of insertion at SS (18.9 to 21.3 and 100.1 to 108.8 ps at FF), Gray bus skew 48.2 to 68.1 ps
and delay 95.4 to 120.3 ps at SS (27.0 to 39.9 and 48.5 to 60.0 ps at FF), SLVT 1.16% of the cells
(771 of 66,258), core utilization 57.01%, M7 38.88% of the tracks used by the block and none of the
reserved ones.

The own checks beside it: ``TRACE PASS`` and ``SCAN SHIFT PASS: 8 chains, 253 bits each matched at 250
MHz`` on the final netlist (chains 0 to 3 of 738 flops on the lane clocks, 4 to 7 of 3,661 on
``core_clk``, 17,596 scan flops, all on a chain); ``X-SIM PASS: 29 control output bits known in every
checked cycle`` on the synthesized netlist; ``LATENCY PASS limit 15``; ``make handoff`` with every
model, constraint and model-timing check passing at SS, TT and FF and its six cases failing as required
(6 passed, 0 failed). Its pin table equals release-4's row for row (``doc/pin_order.rst``). After
sign-off, ``make x-sim XSIM_NETLIST=build/sim/netlists/6_final.v`` on the final netlist: ``X-SIM PASS: 29
control output bits known in every checked cycle``.

With the clock slew miss and the new figures written into ``signoff/pending`` (``clock_skew``,
``clock_insertion``, ``cni_rx:clocks``, ``cni_rx:electrical``), ``signoff run signoff/cni_rx.toml --only
clocks,electrical -j 8 --out build/signoff/pending_check`` on the same build ended ``SIGNOFF PARTIAL
cni_rx (not signed off): 0 passed; open: clocks, electrical``: every failing item of the two checks is
on the pending list.

Not run
-------

``make port-timing`` and ``make release`` have not run on release-6, and the integration notes' port
timing, scan chain, clock, Gray bus, hand-off model and power tables are still release-3's. The layout
picture ``runs/cni_rx_release.png`` is this run's final database, drawn by ``make layout-image-final``
and reduced with ``convert build/flow/cni_rx_6_final.png -resize 1000x -colors 64``.
