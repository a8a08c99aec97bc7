eco-5: the routed repair's new clock and port register steps, to legalization
============================================================================

The routed repair (``flow/eco.tcl``) was tried on the routed, flavour-swapped database of release-1's
flow, run again from an empty build folder at commit ``1d375e4`` (see cts-7), with the eco.tcl of
commit ``7fcf581`` and the flow's own extraction. It ran to the end of its repair and legalization.
Its detailed route was stopped before it started, for the whole run release-2 needed the machine, and
eco-4's route of the same kind had taken 2 h. Nothing of it reached sign-off.

Steps and counts
----------------

.. code-block:: text

   ECO before:  setup -10.21 ps, hold +7.12 ps, TNS -136.87 ps (flow extraction, both corners)
   [INFO FLW-0963] clock_leaf_core_clk_264: BUFx12f_ASAP7_75t_L, its port registers within 38.8 ps of the mean.
   [INFO FLW-0963] clock_leaf_core_clk_118: BUFx12f_ASAP7_75t_L, its port registers within 60.8 ps of the mean.
   [INFO FLW-0969] u_port_reset/u_second moves from clock_leaf_core_clk_118_net to clock_leaf_core_clk_115_net, 25.1 um away.
   [INFO FLW-0961] 104 clock leaves over 75 ps of slew: 57 resized, 47 split.
   [INFO RSZ-0034] Found 73 slew violations.
   [INFO RSZ-0038] Inserted 74 buffers in 64 nets.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   ECO after the repair:  setup +6.24 ps, hold +5.35 ps, TNS 0 (changed nets on estimates)
   [INFO FLW-0971] 605 nets touched: 157 new cells, 123 resized or moved.

The 104 clock leaves over 75 ps at SS are those of release-1's tree (gate copies up to 40 um across).
The port register step found release-1's one miss, the port reset synchronizer, 68.6 ps late on the
flow's extraction: a larger leaf brought it only to 60.8 ps, since the lateness comes from a delay
buffer ahead of its branch, and the move to a nearby leaf followed.

Faults found and mended
-----------------------

- The repair lifted the case analysis of ``scan_mode`` with that of ``scan_en``. That opened the reset
  synchronizers' bypass from ``core_rst_n`` to the mesh valid outputs, and setup repair spent its
  passes on -82.2 ps at ``mreq_valid``, a path no mode times. ``scan_mode`` now keeps its case.
- Legalization locked every cell whose master had not changed, so the 47 gates that the split had moved
  stayed off their sites (DPL-0006, DPL-0033). Only cells whose master, place and orientation are all
  unchanged are locked now.

Not done or still open
----------------------

- Before the repair the flow's extraction showed 90 slew violators at SS. 82 of them are on one net,
  ``u_response_queue/net6492``, from a BUFx10 placement buffer to 128 response queue gates (463 ps),
  and 7 on ``u_tracker/net7232`` (21 sinks, 343 ps). Global-route repair had passed both with its 20%
  margin. After the repair the estimate still showed the 7 tracker violators. The nets that the
  stage's own edits change keep the SPEF's parasitics or none (EST-0027), so the repair does not see
  them as routed. A fanout limit in the repair before the tree would split such nets where cells can
  still move.
- No detailed route, final report or sign-off ran on this database.
