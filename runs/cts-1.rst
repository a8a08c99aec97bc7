cts-1: the stock tree and repair at 61,000 instances
====================================================

The placed database of commit ``bffed31`` (RTL before the mesh port clock gate) went through
``clock_tree_synthesis`` with LVT buffers (BUFx12, BUFx8, BUFx4), the clock wire estimate set to M5 and
the SRAM clock pins taken off ``core_clk`` for the build. Afterwards each SRAM clock pin was connected to
the nearest leaf net of the ungated register tree, the constraints were read again with the tree built,
and ``repair_timing`` ran at both corners.

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk"          Sinks 217   Path depth 3 - 4
   [INFO CTS-0098] Clock net "core_clk_regs"     Sinks 3212  Path depth 5 - 6
   core_clk period_min = 1013.92 fmax = 986.27
   -72.98  mrsp_ready -> u_response_port/data_payload[110]   (75 + 26 loads behind the select)
   -38.45  reg_addr[3] -> u_register_port/access_addr[3]    (max_delay 600, input delay 418.94)

The tree builder treats the 217 clock gates of ``core_clk`` as macro sinks on a tree of their own and
builds a further tree under each gate, so the gated registers come two to three levels deeper than the
free-running ones. Latency at SS ranged from 191.6 to 461.9 ps on ``core_clk`` (270 ps of skew) and
from 88.6 to 210.0 ps on each lane clock (121 ps). Larger or smaller sink and macro clusters, a
longer buffer distance and ``-balance_levels`` (obsolete in this release, CTS-0132) moved these
figures by less than 20 ps.

Setup repair after the tree made one move a minute (30 moves in 30 minutes, -73 to -50 ps) and was
stopped. Hold repair then ran for 100 minutes and 7,690 moves and stalled at -44.9 ps with 1.05 ns of
hold TNS on a scan input. A count of the hold misses after the tree, without repair, showed why:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst at FF (ps)
   * - Scan inputs (SI)
     - 4,675
     - -116.4
   * - SRAM inputs
     - about 1,000
     - -187.3
   * - Data inputs (D)
     - 368
     - -117.9

Diagnosis and fixes:

- The chains were stitched at placement by position, so neighbouring flops on different branches of the
  tree were linked. The chains are now stitched again after the tree, ordered by clock leaf
  (``flow/scan_restitch.tcl``), with the same flops in each chain.
- Eight SRAM clock pins hung on one leaf net 17 to 47 um from its driver arrived 220 ps after that leaf's
  flops. Each SRAM now gets a clock buffer of its own, fed from the input net of the nearest leaf buffer.
- ``mrsp_ready`` fanned out to the 256 payload flops' load select. The mesh port's beat registers now
  load through a clock gate whose enable is the load (commit ``e1aff3b``).
- The register port and raw reset bounds counted from the mean tree arrival (418.94 ps). Their input and
  output delays now name the clock without latency.

The run was stopped in hold repair. It reached no routing.
