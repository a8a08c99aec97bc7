cts-3: repair after the tree in a step of its own
=================================================

The tree of :doc:`cts-2`, then ``flow/cts_repair.tcl`` in a new session: constraints read with the tree
built, ``repair_design``, setup repair and hold repair at both corners. Three attempts on the same tree
(RTL of commit ``e1aff3b``):

.. code-block:: text

   Took 47 seconds: repair_design -verbose
   [INFO RSZ-0094] Found 378 endpoints with setup violations.
       final |  0 | 279 | ... | -2.860 | -2.9 | -2.9 | 2 | scan_out[6]
   Took 1471 seconds: repair_timing ... -setup -max_iterations 40 -verbose
   [INFO RSZ-0046] Found 2536 endpoints with hold violations.
        1940 | 85 | 431 | ... | -80.019 | -3556.519 | u_data_buffer/g_stage[1].g_entry[0].stored[100]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup repair
     - Hold repair
     - Outcome
   * - 1
     - 25 minutes, -81.5 to -2.9 ps (TNS -12.1 ns to -2.9 ps)
     - From -210.1 ps and -75.9 ns to -80.0 ps and -3.56 ns in 20 minutes, then 600 moves without change
     - Stopped by hand
   * - 2
     - none
     - ``-max_buffer_percent 4``: the cap stops repair with RSZ-0060, an error, after 15 minutes
     - Lost, nothing written
   * - 3
     - none
     - ``-max_buffer_percent 2``, RSZ-0060 caught: 1,302 hold buffers
     - Setup -81.5 ps (TNS -7.1 ns), hold -105.3 ps

``-max_iterations 40`` did not bound the setup passes (417 were made). Setup repair is left out of this
step for now, since the 25 minutes it takes belong after routing, where an ECO step will repair on
extracted parasitics.

The worst setup paths of attempt 3 are ``u_credit_control/drained_seen`` (-81.5 ps), the response queue's
head clock gate enable (-66.8 ps) and the data buffer's staging registers (-55 ps).

The hold repair stalls on scan inputs where the chain crosses from one clock leaf to another. Its cause,
the skew between gated and free-running branches (:doc:`cts-1`), is not fixed. Attempt 3's database went
on to :doc:`route-1`.
