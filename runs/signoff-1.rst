signoff-1: first sign-off run on the routed database
====================================================

``signoff run signoff/cni_rx.toml`` on the final database of :doc:`route-3` (RTL of commit ``e1aff3b``,
flow of commit ``1c8de01``, no ECO step), started at the end of the session beside two partial runs:
``--only corners,parasitics,slack,clocks,electrical`` and ``--only placement,macros,grid,routing,antenna``.
None of the three had finished when the session stopped, so this record gives what had been reported by
then. The whole run is the next work.

Checks reported
---------------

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
   * - parasitics, corners
     - pass, 3 of 3 and 11 of 11 items
     - from the partial timing run
   * - electrical
     - fail, 1 of 13 items
     - from the partial timing run, below
   * - slack
     - fail, 31 of 45 items
     - from the partial timing run, below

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

Electrical limits (partial timing run): 435 pins over the 320 ps slew limit at SS (211 at TT, 190 at
FF) and 39 pins over the capacitance limit at every corner. The worst are hold buffers of the data
buffer that drive long wires:

.. code-block:: text

   fail slew/func/SS: 435 pins over; worst u_data_buffer/g_pair[1].u_low/hold12865/Y 0.8953 ns (at most 0.32)
   fail capacitance/func/SS: 39 pins over; worst u_data_buffer/g_pair[1].u_low/hold12865/Y 46.08 fF (at most 23.04)
   fail setup/func/SS: -0.21316 ns (at least 0), u_link_control/flit_body[227]$_DFF_P_/QN to u_data_buffer/g_pair[1].u_high/u_macro/wd_in[98]; 693 of 35932 endpoints miss, by 59.93 ns in all
   fail output_setup/shift/SS: -0.27874 ns (at least 0), core_rst_n to mrsp_valid; 2 of 486 endpoints miss, by 0.5481 ns in all
   fail removal/shift/SS: -0.030708 ns (at least 0), rx_rst_n3 to g_lane[3].u_front_end/u_rx_reset/u_first/SETN; 12 of 12 endpoints miss, by 0.2918 ns in all

The hold repair after the tree placed its buffers without a later electrical repair, and global routing
stretched some of their loads. In shift mode ``scan_mode`` bypasses the reset synchronizers, so the reset
inputs reach the flops directly: that gives the removal misses at the lane reset synchronizers and the
output setup misses from ``core_rst_n`` to ``mrsp_valid`` and ``mreq_valid``.

Not reached
-----------

bench, coverage, mutants and gatesim on the final netlist, rtl, macros, routing, power, ir, drc, clocks,
sdc, constrained, exceptions, goals and record. Our own target
checks (``make targets``) and the scan shift through the routed netlist did not run either.
