route-2: global routing converges
=================================

The tree of :doc:`cts-3` (``4_1_cts.odb`` of that run), repaired again by ``flow/cts_repair.tcl`` at
commit ``bfc4d12`` and routed globally with the same settings as :doc:`route-1`.

Two changes in the repair step, both from the congestion reports of :doc:`route-1`:

- The tree builder gives every tree, the 259 gated subtrees included, a double-spacing rule. The repair
  step takes it off the 518 nets below the clock gates and keeps it on the 36 trunk nets of the five
  clocks. In route-1 the listed sources of nearly every overflowing GCell beside the response queue
  were its 128 gated entry clocks.
- ``scan_en`` and ``scan_mode`` have their case analysis lifted during repair, so ``repair_design`` gives
  them a buffer tree (640 buffers on 9 nets). Their own paths are set false for the hold repair: both
  sign-off modes hold them constant, and timed from the port budget ``scan_en`` showed a 157 ps hold miss
  at the scan flops' SE pins, on which the first attempt spent its buffer allowance.

.. code-block:: text

   [INFO FLW-0961] Double-spacing rule taken off 518 gated clock nets.
   [INFO RSZ-0038] Inserted 640 buffers in 9 nets.
   [INFO RSZ-0032] Inserted 1315 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   worst slack max -81.28
   worst slack min -105.29
   [INFO GRT-0102] Start extra iteration 11/30
   Total          4170165       1361615           32.65%             0 /  0 /  0
   5_1_grt                         1063           2993 56d29b790d9595a5e083

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - ``scan_en`` at global routing
     - one net, 17,575 pins
     - buffered
   * - Overflow GCells after 5 iterations
     - 64
     - 120 (beside the data buffer's SRAMs)
   * - Extra iterations to no overflow
     - not reached after 25 and two more rounds
     - 11
   * - Global routing time (pin access included)
     - stopped after 33 minutes
     - 17.7 minutes
   * - Setup WNS / TNS after repair (SS, placement parasitics)
     - -81.5 ps / -7.1 ns
     - -81.3 ps / -7.4 ns
   * - Hold WNS after repair
     - -105.3 ps
     - -105.3 ps

After five iterations the overflow lay beside the data buffer's SRAMs, among the nets of hold buffers on
SRAM write data. Those hold misses come from the SRAM clocks, which arrived up to 230 ps after the
registers writing the SRAMs. That is the subject of :doc:`cts-4`, whose database replaced this one.

Detailed routing of this database ran for 72 minutes and was stopped in its second pass (24,529
violations after the first pass, 31,399 at half of the second), to free memory for the database of
:doc:`cts-4`. No DRC figure, GDS or sign-off result comes from this run.
