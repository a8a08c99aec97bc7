cts-5: clock gate copies for core_clk skew and insertion
=======================================================

The routed route-3 missed both clock targets on ``core_clk`` (:doc:`targets-1`): 302.0 ps of skew and
639.6 ps of insertion at SS against 80 and 350. The same shape shows on route-6's placement. Each of
the 259 clock gates drives a whole entry or port, up to 274 registers spread over about 100 um, so the
tree builder hangs a three-level tree under each gate. The free registers are then delayed to match
(36 balancing buffers on ``core_clk``) and land eleven buffers deep. The latest register of route-6's
tree, behind a data buffer stage gate:

.. code-block:: text

     4    6.6   20.2   68.8 1159.5 ^ clkbuf_leaf_20_core_clk/Y (BUFx12_ASAP7_75t_L)
     1    2.3   39.5   35.0 1194.6 ^ u_data_buffer/g_stage[1].g_entry[1].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
     4   11.6   19.3   32.7 1227.2 ^ clkbuf_0_u_data_buffer/g_stage[1].g_entry[1].entry_clk/Y (BUFx12_ASAP7_75t_L)
     6   29.0   47.8   55.5 1282.7 ^ clkbuf_2_3_0_u_data_buffer/g_stage[1].g_entry[1].entry_clk/Y (BUFx8_ASAP7_75t_L)
     6    8.4   24.7   99.0 1381.7 ^ clkbuf_leaf_30_u_data_buffer/g_stage[1].g_entry[1].entry_clk/Y (BUFx12_ASAP7_75t_L)

Trials on route-6's placement (``3_place.odb`` of commit ``5b203e6``), tree step only, four threads.
Figures are from ``scripts/targets/clock_tree.tcl`` on the tree step's database (route-6's after its repair) at SS with parasitics
estimated from placement (the platform's clock wire values, so above what M5 wires give). They compare
trials and are not the routed figures.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion (ps)
     - Skew (ps)
   * - route-6
     - stock options, one gate for each enable
     - 513.9
     - 155.0
   * - a
     - ``-balance_levels``, which gave route-6's tree unchanged (read here before its repair)
     - 513.9
     - 153.2
   * - b
     - gate clusters of 8, 40 um
     - 568.8
     - 208.9
   * - d
     - register clusters of 40, 80 um
     - 498.3
     - 136.9
   * - e
     - register clusters of 30, 60 um
     - 490.9
     - 125.4
   * - f
     - BUFx16f first in the buffer list
     - 476.2
     - 141.3
   * - g
     - gate copies of at most 32 registers, ICGx2 LVT
     - 421.7
     - 91.5
   * - h
     - gate copies of at most 24 registers, ICGx3 LVT
     - 421.1
     - 68.9
   * - i
     - h, with no tree under the gates (``-clk_nets`` on the five roots)
     - 434.7
     - 122.2
   * - j
     - copies of 16 in ICGx2, no tree under the gates
     - 432.6
     - 121.5
   * - k
     - h with BUFx16f first
     - 431.9
     - 108.2
   * - l
     - h with register clusters of 30, 60 um
     - 426.4
     - 74.5
   * - m
     - copies of at most 16 registers, ICGx3 LVT
     - 423.5
     - 72.0

Trials n to q add a trunk of our own on top of trial h (``scripts/clock_study/clock_trunk.tcl``, sourced
at the end of the tree script): an H-tree of BUFx16f from the port to a grid of taps, each tap taking the
clock pins in its rectangle, and the tree builder run on the tap nets and the gated nets only
(``-clk_nets``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk
     - Insertion (ps)
     - Skew (ps)
   * - n
     - 8 x 2 taps, trees under the gates
     - 450.9
     - 174.4
   * - o
     - 4 x 2 taps, trees under the gates
     - 432.2
     - 130.8
   * - p
     - 8 x 2 taps, gates drive their registers directly
     - 442.7
     - 165.5
   * - q
     - 4 x 2 taps, copies of 16, gates drive their registers directly
     - 434.2
     - 140.1

The trunk brings the earliest registers in at 240 to 300 ps, but the builder no longer balances the
gated branches against the free ones, as its documentation warns for ``-clk_nets``. The five trunk levels
of trial p cost 162 ps (49 ps on the first 68 um wire), and an ICGx3 driving 23 registers directly slews
161 ps, far over the 60 ps clock limit. None of these trials is taken.

The lane clocks keep between 171.2 and 227.1 ps of insertion and 14.4 to 42.9 ps of skew in every
trial. Trial h is taken into the flow (``flow/gate_clones.tcl``, sourced by the tree script): 259
gates get 573 copies, each placed at the centre of its registers and sharing the gate's clock, enable
and test enable. The tree builder still puts two levels under each copy, and three balancing buffers
ahead of the free registers, so insertion stays 71 ps over the target. In trials h, l and m even the
earliest sink is clocked at about 350 ps: the trunk to the gates is six levels deep, and the copies'
size or the register clusters move the latest arrival by less than 6 ps. Meeting 350 ps needs a trunk
of our own with fewer, stronger levels.

Trial h through the tree repair and global routing (same scripts as route-6):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - h
   * - Setup endpoints after the tree
     - 70
     - 167
   * - Hold buffers (cap reached in both)
     - 1,313
     - 1,326
   * - After the tree repair, setup / hold
     - +1.1 / -78.3 ps
     - +5.0 / -21.3 ps
   * - Global route wire length, overflow
     - 952,353 um, 0
     - 971,501 um, 0
   * - On the global routes, setup (TNS) / hold
     - -94.6 ps (-0.88 ns) / -70.7 ps
     - -112.0 ps (-1.46 ns) / -42.1 ps

Hold improves by 28.6 ps on the global routes. Setup is 17.4 ps worse, at the response port's
``mrsp_data`` outputs and at the enables of the new copies, which now fan out to several gates.
Neither trial has been detail-routed, and the routed clock figures of trial h are not known.
