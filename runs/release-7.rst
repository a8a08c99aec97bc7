release-7: the chain with the slew mend, from an empty build folder to sign-off
===============================================================================

The flow of commit ``d54e129`` (``make slew-fix`` between ``make route-fix`` and the fill) from an empty
build folder on a new machine (15 cores), signoff 1.6d, with the RTL of commit ``5fc3802``. The stages
through the slew mend ran at ``d54e129``; the flavour swap, fill, final stage and sign-off at commit
``3fa168b``, whose flavour swap rounds are new.

Stages to the routed database
-----------------------------

Synthesis 07:28 to 07:31, the placed design at 07:43 (global placement 8 min 5 s), the tree at 07:44,
the tree repair to 08:11, the global-route stage to 08:42, ``make route`` 08:42 to 09:41 (58 min 17 s,
25 passes on 14 threads) and ``make route-fix`` to 10:25 (three attempts). Each of these equals
release-6's: the global-route repair ended at the same TNS (-9.38 ps), the router's counts repeat
release-6's to the pass (47,865, 12,337, 11,058, ... 2, and 1 from iteration 21 on), and the route-fix's
attempts counted 500 and then 557, 326, 318, 59, 38, 38, 9, 9, 4, 1, 1, 1, 1, 0, as in release-6.

``make slew-fix`` (10:25 to 10:49): the repair on the routed database's extraction equals eco-6's
(leaves of ``g_entry[37]``, ``[81]``, ``[87]`` and ``[92]`` resized, those of ``g_entry[48]`` and
``[97]`` split, 23 nets over 256 ps at SS with 21 drivers resized and 2 nets split, 83 nets touched). With
the trunk rule off the 128 trunk nets that keep their wires, the detailed route of those nets counted
2,344, 461, 347, 211, 153, 121, 84, 41, 26, 26, 20, 20 and 0 violations in 13 passes (16 min 7 s on 14
threads), so no mend followed, and the stage wrote ``5_2_slew_fix.odb``.

Flavour swap
------------

On the extraction of the slew mend's database the flow read -55.90 ps of setup (TNS -1,041.66 ps) and
+7.41 ps of hold before the swaps. The eight one-path rounds of commit ``d54e129``, run in a scratch
folder on the same database and extraction, ended at -1.26 ps (TNS -1.85 ps, 362 cells to SLVT), and
``signoff run --only slack`` on their final database read:

.. code-block:: text

   cni_rx:slack:setup/func/SS: -0.001264 ns (at least 0), u_link_control/flit_body[234]$_DFF_P_/QN to u_data_buffer/g_pair[1].word_high_q[105]$_DFF_P_/D; 2 of 38056 endpoints miss, by 0.001846 ns in all

The rounds of ``3fa168b`` (five paths to each endpoint under 2 ps, the endpoint's register included
under the hold guard, until no cell can change) read -13.55, -5.21, -3.02, -1.11 and -0.58 ps after
rounds 1 to 5; round 6 found one path under 2 ps and no cell on it to change (431 cells to SLVT in
all, none to RVT; hold +5.58 ps). That path ends on the enable of the clock gate copy
``u_tracker/g_entry[29].u_gate/u_icg_clone11`` (ICGx3, LVT, which the swaps leave alone as a cell that
drives a clock). Every other cell on it is SLVT: 14 cells from the register ``u_link_control/flit_kind[0]`` through
``u_class_steering`` and the tracker's OR tree to ``load_slew9893`` (BUFx5), whose net to 14 gate copies
reaches the gate at 247.9 ps of slew after 76.3 ps of wire delay; the gate's setup time there is
61.45 ps (flow's extraction, SS).

The same rounds were tried first on the router's own database before ``make route-fix``
(``5_2_route_drt.odb``, its extraction read -53.35 ps), in scratch folders, each followed by the final
stage and ``signoff run --only slack``:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Flow's last figure
     - Sign-off setup at SS
   * - eight, one path an endpoint (``d54e129``)
     - +1.05 ps after 7 rounds, 337 cells to SLVT
     - not run
   * - to a 2 ps margin, five paths an endpoint, registers kept
     - +1.27 ps, round 7 with no cell to change (414 cells); the path from ``flit_body[234]`` to
       ``word_high_q[105]`` was SLVT throughout, with 52 and 64 ps of wire delay on two of its nets
     - +0.001272 ns
   * - as above, with the endpoint's register (``3fa168b``)
     - +2.09 ps after 5 rounds (411 cells)
     - +0.002086 ns
   * - the same with a 5 ps margin
     - +2.47 ps, round 7 with no cell to change (494 cells), on the ``g_entry[29]`` gate copy's enable
     - not run

With the endpoint's register the worst path gained 6.7 ps in a probe (``word_high_q[105]``, SDFHx1 LVT
to SLVT: +1.27 to +7.95 ps). The 5 ps margin gained 0.38 ps for 83 more SLVT cells, so the margin stays
at 2 ps, which covers the difference between the flow's extraction and sign-off's seen here (under 0.01 ps).

A setup mend in the slew mend, tried and not kept
-------------------------------------------------

In a second pass of ``make slew-fix`` (11:18 to 11:33), each net on the worst path to an endpoint failing
setup at SS with a pin over 150 ps took the driver size that gave its output the most setup slack on the
routed extraction: 22 of 23 such nets (of 322 on those paths) took a larger driver, among them
``load_slew9893`` (BUFx5 to BUFx12f, -20.5 to +4.7 ps at its output) and six BUFx8 and BUFx10 buffers
of the tracker to BUFx12f; 149 nets were routed again (3,724, 544, 350, 134, 32, 7, 7, 0 violations, 7
min 54 s). The session's own report right after the resizing read -573.26 ps, while the written
database with the same parasitics reread -31.45 ps; that difference was not looked into. On the new
database's extraction the flow read -87.93 ps before the swaps, and the swap rounds stopped at -9.32 ps
on ``u_data_buffer/g_pair[1].word_high_q[125]`` (3 endpoints under 2 ps). The mend was taken out, and
the stage ran again at ``3fa168b`` from 11:41 with the flow of ``d54e129``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record PIN_TABLE_RUN=release-7`` at commit ``3fa168b`` with the pending
rows of this commit (the clock slew row taken out, the setup row added, the electrical row renewed):
the slew mend 11:41 to 12:04 (the same repair and route as the first pass, 2,344 to 0 in 13 passes), the
flavour swap, fill and final stages to 12:11 (the same rounds, -0.58 ps), sign-off 12:11 to 12:35 with
``make scan-shift``, ``make x-sim``, ``make latency`` and ``make handoff`` beside it (to 12:40), and
``make targets`` to 12:42. ``runs/signoff.csv`` is this run's record.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 237 s
           fail slew/func/SS: 7 pins over; worst u_response_queue/g_response.g_entry[87].u_gate/u_icg_clone2/ENA 0.3959 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 240 s
           fail setup/func/SS: -0.000582 ns (at least 0), u_link_control/flit_kind[0]$_DFF_P_/QN to u_tracker/g_entry[29].u_gate/u_icg_clone11/ENA; 1 of 38056 endpoints miss, by 0.000582 ns in all
   PASS  clocks       34 of 34 items passed, 815 s
   PASS  gatesim      22 of 22 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1079 s
   PASS  routing      6 of 6 items passed, 1170 s
   PASS  rtl          7 of 7 items passed, 1462 s
   SIGNOFF OPEN cni_rx (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, placement, size, structure, grid, design, crossings, LVS, parasitics, corners, equiv, coverage,
bench (18 of 18), power, macros, exceptions, constrained, SDC, IR, mutants and goals pass as well.
Every failing item is on the pending list. Figures: setup -0.58 ps at SS in func, +103.7 ps at TT and
+156.3 ps at FF, shift +353.2 ps at SS; hold +3.8 ps (shift, FF; func +5.6 ps at FF); clock slew at TT
58.0 ps (60 allowed; release-6 181.25 ps); port skew 33.8 ps at SS on ``core_clk`` (47.05 allowed);
824,534 um of wire and 0 violations; drop 2.01% on VDD and 2.86% on VSS; 120.7 mW at TT; 58,212
synthesized cells. The RTL proof passes with 1 of 55,766 compare points resting on 20,000 random
cycles (``u_link_control.held_good``). The electrical check is open on 7 slew pins at SS (worst
0.3959 ns, on the enable of ``u_response_queue/g_response.g_entry[87]``'s gate copies), none at TT or FF
(release-6: 13 at SS, 4 at TT); capacitance passes.

``make targets``:

.. code-block:: text

   core_clk: 14664 sinks, late 285.4 to 365.6 ps (u_data_buffer/g_pair[1].word_low_q[79]$_DFF_P_/CLK to u_response_queue/g_response.g_entry[115].stored_slot[3]$_DFF_P_/CLK), early 247.2 to 313.2 ps
   TARGET clock_insertion_ps/core_clk/slow 365.6 350 FAIL
   TARGET clock_skew_ps/core_clk/slow 80.1 80 FAIL
   TARGET clock_insertion_ps/core_clk/fast 243.0 350 PASS
   TARGET clock_skew_ps/core_clk/fast 63.3 80 PASS

Every other target passes: lane clocks 31.9 to 33.3 ps of skew and 157.3 to 169.5 ps of insertion at
SS (18.8 to 21.3 and 100.1 to 109.1 ps at FF), Gray bus skew 48.2 to 68.3 ps and delay 95.4 to 120.3
ps at SS (27.0 to 39.9 and 48.5 to 60.0 ps at FF), SLVT 1.31% of the cells (868 of 66,262), core utilization 57.01%,
M7 38.86% of the tracks used by the block and none of the reserved ones. Against release-4's tree
(363.6 ps of insertion and 82.0 ps of skew at SS, 67.4 ps at FF), the skew is better and the insertion
2.0 ps worse.

The own checks beside it: ``TRACE PASS``, ``SCAN SHIFT PASS: 8 chains, 253 bits each matched at 250
MHz``, ``X-SIM PASS: 29 control output bits known in every checked cycle`` on the synthesized netlist,
``LATENCY PASS limit 15``, and ``make handoff`` with every model, constraint and model-timing check
passing at SS, TT and FF and its six cases failing as required (6 passed, 0 failed). Its pin table has
the same rows as release-6's (``doc/pin_order.rst``; only the header's database and run changed).

Not run
-------

``make port-timing``, ``make x-sim`` on the final netlist and ``make release`` have not run on
release-7, and the integration notes' figures are still release-6's. The layout picture
``runs/cni_rx_release.png`` is this run's final database, drawn by ``make layout-image-final`` and
reduced with ``convert build/flow/cni_rx_6_final.png -resize 1000x -colors 64``.
