eco-6: the slew mend on release-6's routed database
===================================================

Release-6 (runs/release-6.rst) lost figures that release-4 had reached: 181.25 ps of clock slew at TT
on one response queue gate copy's leaf (60 allowed), ``core_clk`` insertion 422.8 ps and skew 137.4 ps
at SS and 102.5 ps at FF, and 13 slew violators at SS up to 0.5553 ns. Each of them is a leaf or net
that was sized on the global routes and then lengthened by the detailed route. ``make slew-fix``
(commit ``b6abad6``) mends such leaves and nets on the routed database, between ``make route-fix`` and
``make fill``. This run tried it on release-6's mended database (``5_2_route.odb``). It wrote no
database, so no layout or sign-off came of it and release-6 remains the layout.

Reading of the routed database
------------------------------

The flow's extraction of ``5_2_route.odb`` read the same slews as sign-off's SS extraction (217.4 ps at
``g_entry[97].stored_slot[1]``). The slowest leaves at SS and the late end of ``core_clk``:

.. code-block:: text

   217.4 ps  u_response_queue/g_response.g_entry[97].u_gate/u_icg_clone2  ICGx3, 5 registers, 422.8 ps late at SS
   160.3 ps  u_response_queue/g_response.g_entry[48].u_gate/u_icg_clone2  ICGx3, 5 registers, 379.7 ps
    72.7 ps  u_response_queue/g_response.g_entry[37].u_gate/u_icg        ICGx3
    71.1 ps  u_response_queue/g_response.g_entry[81].u_gate/u_icg_clone2 ICGx3
    67.0 ps  u_response_queue/g_response.g_entry[87].u_gate/u_icg_clone2 ICGx5, 364.2 ps
    65.3 ps  u_response_queue/g_response.g_entry[92].u_gate/u_icg_clone1 ICGx5

The leaf of ``g_entry[97]`` carries 157 um of wire in the routed DEF (M2 10.6, M3 31.9, M4 37.9, M5
41.5, M6 9.8, M7 25.7 um) for five registers 12 by 22 um apart, so the edge is set by the wire: on
the same parasitics an ICGx8DC would still give 157 ps. Behind these two leaves the latest
``core_clk`` sink is on ``g_entry[87]`` at 364.2 ps at SS, and behind the four slowest about 353 ps
(the head select registers and the request queue SRAM read clock), with 242.9 ps at FF, against an
earliest sink of 285.4 and 179.7 ps.

Mend
----

``flow/slew_fix.tcl`` on that extraction (``SLEW_FIX_CLOCK_SLEW`` 65 ps, ``SLEW_FIX_DATA_SLEW``
256 ps at SS):

.. code-block:: text

   [INFO FLW-0961] 6 clock leaves over 65 ps of slew: 4 resized, 2 split.
   [INFO FLW-1001] u_response_queue/_4896_ (555.3 ps at SS): u_response_queue/_8391_ from AND3x1_ASAP7_75t_L to AND3x4_ASAP7_75t_L, 248.7 ps.
   [INFO FLW-1001] u_response_queue/g_response.start\[27\] (378.4 ps at SS): u_response_queue/_7268_ from AND3x1_ASAP7_75t_L to AND3x2_ASAP7_75t_L, 218.4 ps.
   [INFO FLW-1003] 23 signal nets over 256 ps at SS: 21 drivers resized, 2 nets split.
   [INFO FLW-0971] 83 nets touched: 4 new cells, 27 resized or moved.

The leaves of ``g_entry[37]`` and ``[81]`` went to ICGx5 and those of ``[87]`` and ``[92]`` to
ICGx6p67DC, each at 50.7 to 54.4 ps on the old wires. The leaves of ``g_entry[97]`` and ``[48]`` were
split, two registers each to a new gate copy. Legalizing moved 29 cells, at most 8.9 um. The slews
after resizing are on the old wires; the split leaves and the rerouted nets were not measured before
the detailed route.

Detailed route
--------------

In the router's reloaded view of the routed database its first pass counted 2,677 violations for the
83 nets, which took ten passes (about an hour) to fall to 51. The first try, with no pass limit, held
one violation from pass 32 and was stopped in pass 43. The second, stopped after 33 passes, took
1 h 32 min and ended with one short:

.. code-block:: text

   2677 764 611 277 195 172 138 98 84 84 51 31 17 16 16 16 6 6 6 4 4 4 4 4 4 4 4 4 2 1 1
   [INFO FLW-0942] Short on M2 at 120.8110 23.9040 120.8750 23.9220 between u_response_queue/_1219_, slew_fix_leaf_net_1.
   [ERROR FLW-0939] Cell u_response_queue/_6127_ has no free site beside it inside its nets' guides.

The short lies at the new gate copy of the ``g_entry[97]`` split, in the hot spot near (118, 25) um.
The mend's cell move found no free site, and the session stopped before writing a database, so the
route was lost. ``flow/eco_route.tcl`` now writes the router's database before the mend, and a cell
that cannot move stays while the nets of the violation are routed again.

Not done
--------

- No routed database, final stage, sign-off or ``make targets`` came of this run; every figure above
  is from the mend's own reading.
- Where the router's first pass finds its violations was read in part. On release-6's untouched
  routed database (no net unrouted, one pass of the stock settings on 14 threads) it counted 209 M2
  spacing violations, nearly all on clock trunk nets against the supply rails or their neighbours,
  and 0 with the non-default rule taken off the 128 nets that carry it. Sign-off's DRC passes those
  wires. ``flow/eco_route.tcl`` now takes the rule off every net that keeps its wires for the route and
  puts it back before writing (commit ``49685c5``). A third run of the stage with that change counted
  2,344 violations in its first pass (against 2,677) and was stopped at landing in its second pass, so
  most of the count comes from the 83 nets themselves, for a reason not looked into.
- The next run of ``make slew-fix`` starts again from the mend, and its route is no longer the one
  above, since the trunk rule is off.
