eco-4: the routed repair in the sign-off chain
==============================================

:doc:`signoff-4` left setup, hold, electrical and clock misses that need new or larger cells.
:doc:`eco-3` showed the order of an ECO round that keeps the routing; this run made it a stage of the
sign-off chain, after the flavour swaps and before the final report (``make eco``, commit ``9c8ac95``
for the last try), and its sign-off figures took it out of the chain again (below), on the routed and swapped database of route-7 (``5_3_fillcell.odb``, rebuilt once
by ``make fill`` because its configuration section was renamed; the same swaps, 500 to SLVT and 376 to
RVT).

The stage:

- ``make eco-extract``: ``flow/extract.tcl`` writes the SPEF in a session of its own (the flavour swaps
  use the same script), since an extraction splits the wires of the database that the session writes
  (route-7).
- ``flow/eco.tcl``: both corners read from that SPEF; fill removed; incremental global routing opened;
  far sinks split; ``repair_design`` with 20% slew and capacitance margins; ``repair_timing`` for setup
  (20 passes) and for hold in func (5 ps margin, 1% buffer cap); hold in shift for the register port's
  inputs; legalizing with every unchanged cell locked; the wires of every net on a new, resized or
  moved cell destroyed; incremental global routing closed; the wires of the nets on cells within
  0.5 um of a changed cell in its row destroyed as well. It writes ``5_4_eco_placed.odb``.
- ``flow/eco_route.sh`` runs ``flow/eco_route.tcl`` (detailed route of the nets without wires, on 14
  threads, wire and antenna checks, fill) and runs it again if the router stops on a pin without an
  access point (DRT-1231), with that pin's nets unrouted too, at most three times.

Far sinks
---------

Two misses of signoff-4 came from single nets whose sinks lie far from their driver. The response
port's gate copy 15 drives its leaf buffer at x = 248.7 um, whose nine registers lie at x = 184 to 249:

.. code-block:: text

     9   39.35   23.99   31.81  349.51 ^ clkbuf_1_0__f_u_response_port/port_clk_clone15/Y (BUFx12_ASAP7_75t_L)
                256.16   85.25  434.77 ^ u_response_port/data_payload[99]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

That is the clock slew miss (250 ps at TT against 60) and the late end of the port skew miss. The worst
setup miss has the same shape: one buffer drives the enables of gate copies 13 and 15, 97 and 67 um
away, and the gate's setup time grows to 73 ps on a 254 ps edge:

.. code-block:: text

     8   16.66   30.21   26.38  989.64 v load_slew9114/Y (BUFx6f_ASAP7_75t_SL)
     2   44.07   55.26   54.55 1044.19 v wire9112/Y (BUFx6f_ASAP7_75t_SL)
                254.56   84.67 1128.86 v u_response_port/u_port_gate/u_icg_clone15/ENA (ICGx3_ASAP7_75t_L)
                        -73.01 1074.91   library setup time
                                -53.95   slack (VIOLATED)

The stage gives such a net one buffer for each group of its far sinks, at the group's centre: clock
nets whose register sinks see over 90 ps at SS (sinks over 20 um from the driver, groups 20 um across,
BUFx12 LVT), and every net on the worst path to a failing setup endpoint with a sink over 30 um away
(groups 30 um across, BUFx6f SLVT).

Tries
-----

1. Clock split at 45 ps with every sink counted: it split 157 groups, on the tree's trunk nets (48 to
   131 ps at their buffer inputs) and on the leaves under the tracker's gate copies (46 to 62 ps), where
   sign-off found no slew miss; a trunk split adds a level to a branch. Stopped during the split. The
   split now counts only register, clock gate and macro sinks, at 90 ps.
2. Shift hold: the repair found 11 endpoints behind the register port's inputs and inserted nothing
   (RSZ-0064, -18.7 ps left). Stopped; the stage now pads each endpoint still short of the margin with
   HB4xp67 LVT cells in front of its data pin, one at a time.
3. The whole stage with one detailed route in the same session: the router's pin access took 6 minutes,
   its first pass 22 minutes (13,455 violations), the second about 20, and the third stopped at 40%
   (1,530 violations) on

   .. code-block:: text

      [ERROR DRT-1231] Pin u_response_port/g_entry\[1\].stored_header\[54\]$_DFF_P_/D does not have access point

   a register beside new cells, whose net had kept its wires. No database was written. The route now
   runs in a session of its own from the repaired database, the nets of cells beside changed cells are
   routed again too, and a DRT-1231 stop reruns the route with that pin's nets unrouted.
4. The stage as committed: see below.

Repair (tries 3 and 4 alike)
----------------------------

.. code-block:: text

   ECO before
   worst slack max -64.90
   worst slack min -24.79
   tns max -172.95
   [INFO FLW-0983] 5 clock nets over 90 ps of slew; 6 clock buffers added.
   [INFO FLW-0986] 12 nets with far sinks on failing setup paths; 15 buffers added.
   [INFO RSZ-0034] Found 404 slew violations.
   [INFO RSZ-0038] Inserted 320 buffers in 382 nets.
       final |       0 |      37 |        0 |      1 |     0 |    +0.0% |  -15.016 |      -15.0 |      -15.0 |      1 | mreq_valid
       final |       0 |     157 |            0 |    +0.1% |   5.094 |   0.000 | u_class_steering/write_header[102]$_DFF_P_/SI
   ECO shift view
   worst slack min -18.69
   [INFO FLW-0977] 11 hold cells added in front of 25 endpoints.
   ECO after the repair, on estimated parasitics for the changed nets
   worst slack max -15.02
   worst slack min 5.09
   [INFO FLW-0971] 1377 nets touched: 510 new cells, 209 resized or moved.
   [INFO FLW-0976] 1875 cells within 0.5 um of the 719 changed ones: 2498 more nets to route again, 0 without guides kept as they are.

The split clock nets were the two response port leaves (256 and 243 ps), one data buffer leaf (102 ps)
and the two request queue SRAM clock nets (100 and 110 ps). On the repair's estimate, setup is left at
-15.0 ps at the output ``mreq_valid`` and hold is met with 5.1 ps to spare; 33 slew misses remain on the
estimate. Legalizing moved 718 cells, at most 28.7 um.

Detailed route (try 4)
----------------------

``flow/eco_route.sh`` on 14 threads. Its first attempt stopped again on DRT-1231 at the same pin, in
the third pass. That register's nets had kept their wires: no cell within 0.5 um of it had changed
(its row neighbours are all cells of the original placement), so the row rule did not reach it. The
second attempt ran with the five nets on that register (data, scan input, scan enable, clock and
output) unrouted as well:

.. code-block:: text

   attempt 1: pin access 6 min; pass 0 28 min, 27,707 violations; pass 1 2,886; pass 2 stopped:
   [ERROR DRT-1231] Pin u_response_port/g_entry\[1\].stored_header\[54\]$_DFF_P_/D does not have access point
   attempt 2:
   [INFO FLW-0974] 5 more nets routed again for pins that had no access point.
   [INFO DRT-0199]   Number of violations = 27741.
   violations after each pass: 27741 2892 1988 654 447 405 376 284 219 39 15 1 1 0
   [INFO DRT-0267] cpu time = 15:47:29, elapsed time = 01:57:49, memory = 30894.07 (MB), peak = 36094.46 (MB)
   Total wire length = 815288 um.
   Total number of vias = 952946.
   [INFO FLW-0997] All 64915 signal nets with two or more pins keep their detailed wires.
   [INFO ANT-0002] Found 0 net violations.

The second attempt routed clean after 14 passes in 1 h 58 min, about as long as the whole detailed
route of route-7 (2 h 8 min): the router's passes visit every region of the die whatever the number of
unrouted nets, and the later passes took 5 to 12 minutes each. The stage took 3 h 31 min in all
(19:30 to 23:01 on the session's clock: repair 16 minutes, the stopped attempt 66 minutes, the second
attempt 2 h 8 min with its loading and fill).

Sign-off on its database
------------------------

``make final`` on the repaired database (def split: 0 short ends among 807,962 segments; GDS written),
then ``signoff run signoff/cni_rx.toml --only slack,electrical -j 4`` (SIGNOFF PARTIAL, 9.5 minutes)
and ``--only clocks`` in a run of its own:

.. code-block:: text

   fail output_setup/func/SS: -0.089632 ns (at least 0), u_response_port/data_payload[242]$_SDFF_PP0_/QN to mrsp_data[242]; 5 of 486 endpoints miss
   fail setup/func/SS: -0.11127 ns (at least 0), u_tracker/valid[16]$_SDFFE_PP0P_/QN to u_tracker/g_entry[57].u_gate/u_icg_clone2/ENA; 31 of 37091 endpoints miss
   fail hold/func/FF: -0.055494 ns (at least 0), u_request_queue/head[1][4]$_DFFE_PP_/QN to u_request_queue/u_low/u_macro/raddr_in[4]; 27 of 37052 endpoints miss
   fail hold/shift/FF: -0.055494 ns (at least 0), (the same path); 27 of 37053 endpoints miss
   fail slew/func/SS: 116 pins over; worst u_response_port/_3488_/A 0.6841 ns (at most 0.32)
   fail capacitance/func/SS: 9 pins over; worst u_response_port/wire11457/Y 33.47 fF (at most 23.04)
   fail port_skew/func/SS/core_clk: 0.093452 ns (at most 0.04705), u_response_port/data_payload[239]$_SDFF_PP0_/CLK at 0.4469, mean 0.3535; 1 of 505 port registers over
   fail slew/func/TT: 78.622 ps (at most 60), u_response_queue/g_response.g_entry[101].stored_slot[2]$_DFF_P_/CLK; 15 of 17620 pins over

Against :doc:`signoff-4`: slew misses at SS fell from 452 to 116 and capacitance misses from 25 to 9,
the clock slew misses fell from 29 pins at 250 ps to 15 at 78.6 ps (``clocks``, 22.5 minutes), and port
skew from five registers to one, though that one (``data_payload[239]``) is now 93.5 ps late against
58.5, and the register port's shift hold miss is gone, but setup at SS went from -59.7 ps on 5 endpoints to
-111.3 ps on 31, the outputs from -59.7 to -89.6 ps, and hold at FF from -24.8 ps on 53 endpoints to
-55.5 ps on 27. The new hold misses are at the request queue's ``u_low`` SRAM, one of the two SRAM
clock nets that the clock split gave a buffer (100 and 110 ps of slew at SS): the buffer delays that
SRAM's clock against its address registers. The setup misses are at tracker gate copy enables whose
nets the repair did not touch; the 2,498 row-neighbour nets routed again, and the repair's estimate of
the changed nets (global routes and wire load, -15.0 ps), may both have a part in it, and were not
separated here.

Decision: the stage is taken out of the sign-off chain (``make final`` reads the flavour-swapped
database again, as in signoff-4); ``make eco`` stays as a target of its own and writes
``5_4_eco.odb`` only. Next: keep SRAM clock nets out of the split, route again only the touched nets
plus the pins that stop the router, and compare the repair's estimate with sign-off path by path before
another detailed route. ``runs/cni_rx_eco4.png`` is this run's final database, drawn by ``make
layout-image-final`` and reduced as in :doc:`route-7`.
