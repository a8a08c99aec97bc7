release-2: the whole run with the clock tree of cts-7 (not finished)
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty build folder, to renew release-1's
record with the clock tree change of cts-7 (gate copies over at most 24 um, leaves sized by their
registers' slew). Synthesis to global routing ran at commit ``20fba5e``, which still put the routed
repair in the chain. The run was stopped once global routing was done and started again at commit
``7fcf581``, which takes the routed repair out of the chain again, since its detailed route had taken
2 h in eco-4. The stamps of the stages up to global routing held, since none of their inputs differ
between the two commits, and the run went on from detailed routing.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - release-1
     - release-2
   * - Tree
     - 825 gate leaves, 265 leaf groups, 193 branches, 181 delay buffers
     - 1,604 gate leaves, 293 leaf groups, 343 branches, 324 delay buffers
   * - Tree repair
     - setup +5.29 ps, hold -13.29 ps (RSZ-0060)
     - setup +5.66 ps, hold -20.87 ps (RSZ-0060)
   * - Global route, before its repair
     - setup -102.4 ps, TNS -4,282 ps, 212 slew and 6 capacitance violators
     - setup -65.5 ps, TNS -1,918 ps, 328 slew and 5 capacitance violators
   * - Global route, after its repair
     - setup +3.5 ps, hold +7.0 ps at FF, 957,409 um
     - setup +4.6 ps, hold -7.0 ps at FF (SRAM write address), 942,750 um, no overflow, 26 minutes
   * - Detailed route, violations after each pass
     - 44,665, 9,700, 8,511, 700, 97, 9, 5, 5, 1, 1, 1, 1, 1, 0 (the rerun of release-1's flow in cts-7)
     - 46,117, 10,533, 9,592, 1,077, 412, 129, 69, 42 after eight passes, when this state was landed

Not done
--------

The run was still in detailed routing when this state had to be landed, so it has no final database,
sign-off, hand-off views or targets, and nothing in the README or the integration notes comes from it.
Its passes took longer and cleared more slowly than those of release-1's flow (24.6 minutes for the
first against 21.0, and 42 violations after eight passes against 5), with the 779 more gate copies of
the new tree to route around.
