signoff-3: the whole sign-off run on route-7
============================================

``make signoff SIGNOFF_ARGS=--record`` at commit ``8a891d3`` ran ``signoff run signoff/cni_rx.toml -j 8
--record`` (signoff 1.6d) on the final database of :doc:`route-7`, with the swap stage's lost wires
mended (the first run on the broken database was stopped after 16 minutes), and our own checks beside
and after it. The sign-off run took 55 minutes (14:10 to 15:05) and reached every check. The run's
figures went into ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL cni_rx (not signed off): 20 passed; failed: routing, ir, drc, lvs, record;
   open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``ir`` and ``record`` fail only because their pending rows now have nothing under them: the drop passes
and the record was written. The database of this run had lost its router patches (below), so
``routing``, ``drc`` and the clock slew figures of this run describe that fault and not the routing.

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
   * - bench, coverage, mutants
     - pass
     - 17 of 17 runs. Lines and branches 100%. Mutants 93.3% and 85.0% (control)
   * - gatesim
     - pass, 20 of 20
     - The synthesized and the final netlist, ten tests each, from three random starts and all ones
   * - rtl
     - open, 6 of 7
     - Ports, 701 of 701 outputs, 17,616 of 17,626 registers, clocks, resets and 1,432 macro inputs
       proved. ``random`` fails: 9 differences in cycle 0 at ``reg_rdata[23]`` to ``[31]``; 10 compare
       points (``u_link_control.held_good`` and ``reg_rdata[23..31]``) rest on random cycles only
   * - ir
     - drop passes
     - 1.99% on VDD, 2.84% on VSS (at most 3%), at the request queue's register file. The item that
       fails is the pending row, which must go
   * - slack
     - open, 33 of 39
     - Below
   * - clocks
     - open, 29 of 34
     - Port skew 58.5 ps at SS against 47.05 (5 of 505 port registers, the response port's payload);
       clock slew 250.0 ps at TT at ``u_response_port/data_payload[99]`` (29 pins)
   * - electrical
     - open, 1 of 13
     - 452 slew misses at SS (worst 0.638 ns at ``u_response_port/data_payload[239]/SI``) and 25
       capacitance misses (hold buffers of the data buffer, 30.7 fF against 23.04)
   * - lvs
     - fail, 6 of 7
     - ``gds/wires``: 15 wire ends 6 nm short in the GDS (below). No short, no open
   * - routing
     - fail, 5 of 22
     - 39,013 router markers, corner spacing on M2 to M7 above all; no open
   * - drc
     - fail, 2 of 9
     - 20,160 markers in six rules on 73 of 364 windows, 17,402 of them V1 enclosure by M2
   * - record
     - written
     - 17 figures; the item fails on its pending row only

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - -59.7 (output ``mrsp_data[175]``), -59.2 inside (4 endpoints, TNS -0.12 ns)
     - +0.3
   * - func, TT
     - +43.3
     - +2.1
   * - func, FF
     - +101.0
     - -24.8 (53 endpoints, ``u_response_port`` payload from its stored header)
   * - shift, SS
     - +239.7
     - -21.2 (8 endpoints, ``reg_req`` to its synchronizer's first flop)
   * - shift, TT
     - +357.7
     - -17.3 (11 endpoints, the same)
   * - shift, FF
     - +426.6
     - -24.8 (64 endpoints)

Against signoff-2 (route-3): setup at SS from -213.2 ps (693 endpoints) to -59.7 ps (5), hold from
-114.7 ps to -24.8 ps, and the shift mode's output and removal misses are gone. The worst setup path at
SS is a weak inverter driving 29.5 fF to the port buffer:

.. code-block:: text

     2    3.4940    0.0431    0.0622    0.4367 v u_response_port/data_payload[175]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
     1   22.1457    0.0998    0.0425    0.4792 v place7835/Y (BUFx2_ASAP7_75t_SL)
     1   29.5052    0.3397    0.2042    0.6834 ^ u_response_port/_3421_/Y (INVx1_ASAP7_75t_SL)
     1   35.7226    0.1128    0.1105    0.7940 ^ output1316/Y (BUFx4_ASAP7_75t_SL)
                    0.2758    0.0863    0.8803 ^ mrsp_data[175] (out)
                             -0.4700    0.8206   output external delay
                                       -0.0597   slack (VIOLATED)

The other setup misses are the response port's gate copies, whose enables come from ``mrsp_ready``
(``u_response_port/u_port_gate/u_icg_clone15/ENA``, -59.2 ps). Both need new or larger cells.

Our own checks
--------------

Beside the run, on the same final database: scan shift through all 8 chains (``SCAN SHIFT PASS``), the
four-state X simulation (28 control outputs known), lane pin to header queue within 15 cycles
(``LATENCY PASS``), and the hand-off views with their model check (``PASS every model``). After it,
``make targets`` on sign-off's parasitics:

.. code-block:: text

   TARGET clock_insertion_ps/core_clk/slow 439.3 350 FAIL
   TARGET clock_skew_ps/core_clk/slow 122.7 80 FAIL
   TARGET clock_insertion_ps/core_clk/fast 291.5 350 PASS
   TARGET clock_skew_ps/core_clk/fast 101.3 80 FAIL
   TARGET clock_insertion_ps/rx_clk1/slow 210.1 350 PASS
   TARGET clock_skew_ps/rx_clk1/slow 38.7 80 PASS
   TARGET slvt_cell_pct 1.10 28 PASS
   TARGET core_utilization_pct 56.67 80 PASS
   TARGET m7_block_track_pct 41.96 66.67 PASS
   TARGET m7_reserved_tracks_with_signal 0 0 PASS

The Gray buses pass at both corners (skew at most 72.3 ps at FF of 120, delay at most 54.9 ps of 600 at
FF). ``core_clk`` improved from 639.6 and 302.0 ps (targets-1, route-3) with the gate copies, and still
misses both targets at SS.

The GDS's short wire ends
-------------------------

The 15 points of ``gds/wires`` lie 3 nm beyond wire ends that the router wrote as a segment of 3 nm
whose last point has no extension, such as ``( 46740 * ) ( 46737 * 0 )``. The DEF extends each segment
on its own, so the segment before keeps its 9 nm extension past 46740 (OpenDB's shape reaches 46.731).
KLayout's DEF reader, which the flow's GDS step uses, warns ``Joining path (or parts of it) because of
short-edged begin or end segments`` on these paths and ends the joined path at 46.737, 6 nm short. Each
point lies inside the cell's M2 pin in the GDS, so the flat metal is unchanged
(``scripts/gds_points.py``, 17 of 17 candidate points covered). The final stage now splits such ends
into paths of their own before streaming (``scripts/def_split_short_ends.py``, commit ``bb2e0f4``);
read back by KLayout, the split DEF adds exactly those 15 pieces of 6 x 18 nm and removes nothing.
On the database written without an extraction (the next run), the routed DEF has no such end: the split
finds none among 797,964 segments (833,565 here) and KLayout warns of no joined path. The 3 nm segments
were pieces of the wires that OpenRCX had split (below); the split stays in the final stage as a guard.

The lost router patches
-----------------------

The router's own count on the routed database was 0 (:doc:`route-7`), and sign-off's ``routing`` note
says what changed: ``no wire has a patch: extract_parasitics drops them, so write the database and the
DEF before it``. The fill stage extracted the routed database in the session that then wrote it. On a
copy of the routed database, the router's check over a box of 17 x 12 um (55 to 72 um, 88 to 100 um)
found 2 markers before extraction and 36,453 after it; the final database gave 36,444 in the same box.
OpenRCX rewrites each net's wire (segments split at its nodes) and drops the router's patches. Fix
(commit ``2a1927e``): extraction runs in a session of its own that writes only the SPEF, and the swap
stage stops if any routed net's wire encoding (shape count and length) changes. That check fails on the
extracted copy (``[ERROR FLW-0999] 64405 of 64405 routed nets changed their wires``) and passes on the
routed database as read.

The ECO step (``flow/eco.tcl``) also extracts before its repair and detailed route, which may be why
eco-1's detailed route counted 2.2 million violations; that has not been tried.
