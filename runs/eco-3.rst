eco-3: repair with new cells and an incremental detailed route (stopped)
========================================================================

A trial of the ECO that the misses of :doc:`signoff-4` need, on a copy of its final database
(``scripts/eco_study/eco_trial.tcl``, four threads, beside the sign-off run; not part of the flow).
It follows the order of the ECO rounds that worked elsewhere: parasitics read from a SPEF written in
another session (the flow's ``6_final.spef``, for both corners), fill cells removed, incremental global
routing, repair, detailed placement with unchanged cells locked, wires of the touched nets destroyed,
incremental global routing closed, and a detailed route that keeps every other wire.

.. code-block:: text

   worst slack max -64.90
   worst slack min -24.79
   [INFO RSZ-0034] Found 274 slew violations.
   [INFO RSZ-0038] Inserted 175 buffers in 274 nets.
   [INFO RSZ-0094] Found 191 endpoints with setup violations.
   [INFO RSZ-0051] Resized 58 instances: 28 up, 0 up match, 0 down, 30 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |  ...  |  -28.007 |      -54.1 |      -63.0 |      4 | u_response_port/u_port_gate/u_icg_clone15/ENA
   [INFO RSZ-0046] Found 164 endpoints with hold violations.
       final |       0 |     170 |            0 |    +0.1% |   5.076 |   0.000 | u_response_port/data_payload[82]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 170 hold buffers.
   [INFO FLW-0971] 1017 nets touched, 347 new cells.

On the repair's own estimate, slew misses were repaired, hold met with 5 ps to spare, and setup was left
at -28.0 ps on the four enables of the response port's gate copies. Legalizing moved 492 cells, at most
30.4 um. The detailed router's pin access took 21.5 minutes on four threads; its first pass over the
whole die had reached 30% (2,165 violations) after about 25 more minutes, and the trial was stopped to
free the machine for a CI run. No routed or signed-off figure exists from this trial.

What it shows: the repair needs about 1,000 nets rerouted, and an incremental detailed route on four
threads beside another run costs over an hour for its first pass, so the next trial should run alone
on 14 threads. The gate copy enables need a change of their own (a buffer tree for ``mrsp_ready`` to the
copies, or copies placed nearer the port), since sizing alone stopped at -28 ps.
