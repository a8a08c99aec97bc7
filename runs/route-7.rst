route-7: one make signoff from an empty build folder to GDS
============================================================

``make signoff SIGNOFF_ARGS=--record`` at commit ``80ce7c1``, started in a checkout whose ``build/``
was empty (a new machine, nothing cached). The flow is route-6's (:doc:`route-6`) with two changes: the
tree step splits each clock gate into copies of at most 24 registers (trial h of :doc:`cts-5`), and
detailed routing takes 14 threads (``ROUTE_NUM_CORES``); every other stage takes eight. The fill stage
makes the flavour swaps of :doc:`eco-2` on the routed database before the fill cells go in.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stages
     - Wall time
   * - synthesis to the end of global routing
     - 60 min (10:08 to 11:08)
   * - detailed routing, 14 threads
     - 2 h 8 min, peak 35.2 GB
   * - fill stage: extraction, swaps, fill cells
     - 6 min

The tree step and its repair gave the same figures as trial h of :doc:`cts-5` (573 gate copies, 1,326
hold buffers at the cap, setup +5.01 ps and hold -21.33 ps after the repair), and global routing the same
wire length (971,501 um) with no overflow, so the flow repeats at a pinned thread count.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - pin access
     -
     - 5.7
   * - 0
     - 43,149
     - 30.9
   * - 1
     - 9,108
     - 33.4
   * - 2
     - 7,892
     - 23.8
   * - 3
     - 704
     - 13.3
   * - 4
     - 146
     - 4.7
   * - 5
     - 63
     - 3.4
   * - 6 to 11 (guide tiles)
     - 55, 23, 12, 12, 3, 3
     - 12.8
   * - 12 (stubborn tiles)
     - 0
     - 5.7

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 818738 um.
   Total number of vias = 942947.
   [INFO DRT-0267] cpu time = 23:23:39, elapsed time = 02:08:12, memory = 29015.89 (MB), peak = 35177.38 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Against route-3 on eight threads (2 h 48 min, 19.6 h of processor time), the first three passes took
88 minutes against 129; the processor time rose to 23.4 h, as more threads wait on each other.

Flavour swaps on the routed database
------------------------------------

The fill stage (``flow/vt_swap.tcl``) extracts the routed database with the flow's rules, both corners
loaded, and swaps flavours in rounds. Its own lines:

.. code-block:: text

   worst slack max -161.29
   worst slack min -41.78
   tns max -2981.16
   [INFO FLW-0992] Setup round 1: 86 failing endpoints, 385 cells to SLVT.
   [INFO FLW-0992] Setup round 4: 5 failing endpoints, 13 cells to SLVT.
   [INFO FLW-0994] Hold round 1: 137 failing endpoints, 360 cells to RVT.
   [INFO FLW-0994] Hold round 3: 53 failing endpoints, 0 cells to RVT.
   [INFO FLW-0993] 500 cells swapped to SLVT for setup, 376 to RVT for hold.
   worst slack max -64.90
   worst slack min -24.79
   tns max -172.95

Setup went from -161.3 ps (TNS -2.98 ns) to -64.9 ps (TNS -0.17 ns), hold from -41.8 to -24.8 ps, with
no wire moved. The setup misses left, on the flow's extraction:

.. code-block:: text

   mrsp_data[175] (output)               815.40  880.30  -64.90 (VIOLATED)
   u_response_port/u_port_gate/u_icg_clone15/ENA (ICGx3_ASAP7_75t_L) 1074.91 1128.86  -53.95 (VIOLATED)
   u_response_port/u_port_gate/u_icg_clone13/ENA (ICGx3_ASAP7_75t_L) 1100.48 1127.22  -26.74 (VIOLATED)
   u_data_buffer/g_pair[1].write_slot_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1202.39 1218.16  -15.77 (VIOLATED)
   u_data_buffer/g_pair[1].write_slot_q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1183.84 1195.43  -11.59 (VIOLATED)

The response port's output and its gate copies' enables are new at the top of the list: route-6 on the
global routes had the write registers' residual bits first (the sign-off paths are in :doc:`signoff-3`).

The swapped nets lost their wires
---------------------------------

The first sign-off run on this database (stopped after 16 minutes) failed ``lvs`` and ``parasitics``:

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 389 s
           fail opens: 2158 of 64432 nets open: mrsp_data[252] (output1402/Y on M1 at 248.921 123.894 um does not reach port mrsp_data[252]), ...
   FAIL  parasitics   0 of 3 items passed, 770 s
           fail SS: 2158 of 64405 loaded nets have no or partial parasitics (unrouted or open?): alloc, u_tracker/net6785, ...

The fill stage made its swaps between ``global_route -start_incremental`` and ``-end_incremental``, and
the end of the incremental route destroys the detailed wires of every net whose cells changed. On a copy
of the routed database, one swap of ``output1402`` to its SLVT twin kept both nets' wires, and
``-end_incremental`` then removed them:

.. code-block:: text

   before: net6951:1 {mrsp_data[252]:1}
   after swap: net6951:1 {mrsp_data[252]:1}
   after end_incremental: net6951:0 {mrsp_data[252]:0}

The trials of :doc:`eco-2` read timing only, on extracted parasitics taken before that point, so they did
not show it. Fix (commit ``8a891d3``): the swaps run outside incremental routing, and the stage ends with
``flow/wire_check.tcl``, which stops the flow if any signal net of two or more pins has no detailed wire.
On the broken fill database it fails with sign-off's count:

.. code-block:: text

   [ERROR FLW-0995] 2158 of 64405 signal nets have no detailed wires: alloc u_tracker/net6785 u_tracker/net6778 u_tracker/net6771 u_tracker/net6770

``make signoff`` was then started again in the same build folder. Its stamps kept synthesis to detailed
routing, whose inputs had not changed, and rebuilt the fill stage, the final database and everything
after it. That run is :doc:`signoff-3`. It found two more faults of the stages after routing: the
extraction in the swap stage's own session dropped the router's patches (39,013 router markers), and
KLayout's DEF reader drew 15 short wire ends 6 nm short in the GDS. Both are fixed in the flow (commits
``2a1927e`` and ``bb2e0f4``) and ``make signoff`` was started a third time from the fill stage
(signoff-4).

Layout
------

``runs/cni_rx_routed.png`` is this run's final database, drawn by ``make layout-image-final`` and
reduced with ``convert build/flow/cni_rx_6_final.png -resize 1000x -colors 64``.
