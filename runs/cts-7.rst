cts-7: gate copies by span, leaves sized by their registers' slew
=================================================================

Release-1's flow was run again from an empty build folder at commit ``1d375e4`` (same flow files as
``dd15571``) and gave release-1's figures at every stage read (global-route repair before: -102.4 ps,
TNS -4,282 ps, 212 slew violators; after: +3.5 ps, hold +7.0 ps at FF). The trial took that run's
placement (``3_place.odb``) and ran the tree, its repair and the global routes with two changes
(commit ``bea9e50``, six threads, beside the other run).

Cause
-----

Sign-off's clock slew misses in release-1 were all on response queue registers (145.6 ps at TT
against 60). On the global routes of the same flow, the worst leaf was a response queue entry's gate
copy driving ten registers spread over 38 by 28 um, 57 ps of slew at the gate and 130 ps at the
farthest register:

.. code-block:: text

   u_response_queue/g_response.g_entry[13].entry_clk  23.5 fF of wire, ICGx6p67DC
   GCLK 57.4 ps   stored_slot[1] 130.1 ps   stored_slot[7] 129.5 ps   stored_data 126.2 ps

Gate copies were split only above 40 um of span, and the leaf sizing read the slew at the driver's
output on placement parasitics, where every leaf passed.

Changes
-------

- ``GATE_CLONE_SPAN_UM`` 40 to 24, so each gate copy and leaf buffer group spans at most 24 um.
- The leaf sizing reads the worst slew at the leaf's registers.

Results on the global routes
----------------------------

Both at the slow corner, on the global routes after the repair, clock pins of every clock:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1's flow
     - cts-7
   * - Gate leaves of ``core_clk``
     - 825
     - 1,604
   * - Clock pins over 75 ps of slew
     - 498 (worst 130.1 ps)
     - 232 (worst 95.2 ps)
   * - ``core_clk`` register arrivals
     - 319.7 to 413.3 ps
     - 319.0 to 400.3 ps
   * - Port reset synchronizer from the port registers' mean
     - +65.4 ps
     - +21.7 ps
   * - Setup before and after the repair
     - -102.4 / +3.5 ps
     - -65.5 / +4.6 ps
   * - Hold at FF after the repair
     - +7.0 ps
     - -7.0 ps (SRAM write address)
   * - Overflow
     - none
     - none

The remaining pins over 75 ps are on 20 nets: lane clock leaves on BUFx4f and lane gate copies on
ICGx3 (75 to 89 ps), one response queue gate copy (93.6 ps) and one branch net to a single gate copy
(95.2 ps). The leaf sizing still works on placement parasitics, where these leaves meet the limit. The
routed repair stage resizes such leaves on the extracted routes. The change went into the next whole
run.
