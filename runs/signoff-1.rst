signoff-1: first sign-off run on the routed database
====================================================

``signoff run signoff/cni_rx.toml`` on the final database of :doc:`route-3` (RTL of commit ``e1aff3b``,
flow of commit ``1c8de01``, no ECO step), started at the end of the session beside two partial runs:
``--only corners,parasitics,slack,clocks,electrical`` and ``--only placement,macros,grid,routing,antenna``.
None of the three had finished when the session stopped, so this record gives what had been reported by
then. The whole run is the next work.

Checks reported by the whole run
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - lock
     - pass
     -
   * - placement, grid, size, design
     - pass
     -
   * - structure
     - fail, then pass
     - 25 unread register bits and 223 constant mesh beat fields were not listed. Listed under
       ``[[allow]]`` with their reasons (commit ``fabfdad``), ``--only structure`` passes 7 of 7 items.
   * - crossings
     - pass, 9 of 9 items
     - on the final netlist
   * - equiv
     - pass, 6 of 6 items
     - final netlist against the synthesized one, with ``scan_en`` and ``scan_mode`` at 0
   * - lvs
     - pass, 7 of 7 items
     - the kit has no LVS deck; metal and vias traced to the cells' pins
   * - antenna
     - not applicable
     - the kit has no antenna rules; ``check_antennas`` in the flow found none

Timing
------

Read from signoff's own reports (``timing/MODE/CORNER/sta.tsv``) of the partial timing run, with
signoff's extraction. The fast corner of ``shift`` had not been reported.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup misses, TNS (ns)
     - Hold WNS (ps)
     - Hold misses, TNS (ns)
     - Other misses
   * - func, SS
     - -213.2 (``u_data_buffer/g_pair[1].u_high/u_macro/wd_in[98]``)
     - 693, -59.9
     - -114.7 (``u_data_buffer/g_pair[0].u_high/u_macro/addr_in[5]``)
     - 450, -13.9
     - output setup -119.1 ps at ``mrsp_data[243]`` (5 ports)
   * - func, FF
     - +153.1
     - none
     - -108.0 (``u_data_buffer/g_pair[0].u_high/u_macro/addr_in[7]``)
     - 846, -20.2
     -
   * - shift, SS
     - +337.7
     - none
     - -114.7
     - 457, -13.8
     - output setup -278.7 ps at ``mrsp_valid`` (2 ports); removal -30.7 ps at the lane reset
       synchronizers' first flop (12 pins)

The setup misses are the data buffer's SRAM inputs and allocation vector of :doc:`route-3`, 44 ps better
than on the global routes. The hold misses are the SRAM addresses and write data that the tree repair
left at its buffer cap (:doc:`cts-4`). Neither the ECO step nor the register stage on the data buffer's
write side has run.

Not reached
-----------

bench, coverage, mutants and gatesim on the final netlist, rtl, macros, routing, power, ir, drc, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals and record. Our own target
checks (``make targets``) and the scan shift through the routed netlist did not run either.
