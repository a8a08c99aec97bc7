release-5: slow nets split on the global routes, from an empty build folder
==========================================================================

``make final`` in a clean clone of commit ``86bb0a4`` on a build folder that started empty on this
machine, signoff 1.6d. The run began as ``make signoff SIGNOFF_ARGS=--record`` at commit ``ea6f756``
(release-4's flow) at 15:26. Synthesis to the tree repair ran at that commit; their inputs' content is
the same at ``86bb0a4`` (the two later commits change only ``flow/grt_repair.tcl``, the ROUTING
section of ``flow/config.mk`` and the design review), so their stamps stand for ``86bb0a4``. The
global-route stage ran first with commit ``3f27237``'s split, whose buffers were made in odb: they
left the resizer's parasitics inconsistent, every later repair of the stage stopped with EST-0104, and
the stage ended at -137.3 ps of setup. That run was stopped in detailed routing, and the global-route
stage ran again from the repaired tree with ``86bb0a4`` (18:10 to 19:13).

The change is closure row 17 of the design review: a signal net with a load over 260 ps at SS on the
global routes (``GRT_SPLIT_SLEW``) gets a BUFx4f at the centre of the farther half of its loads, or
halfway to a single load, once after the first electrical repair and once at the end of the stage.

Flow figures
------------

Synthesis to the tree repair gave release-4's figures to the digit (tree repair: 1,943 buffers, 1,329
hold buffers, setup +3.55 ps, hold -13.89 ps; global route before its repair: setup -119.2 ps, 571 slew
and 10 capacitance violators at SS).

.. list-table::
   :header-rows: 1

   * - Stage
     - release-4
     - release-5
   * - Global route, first electrical repair
     - 451 s
     - 563 s (778 buffers in 417 nets, 339 resized)
   * - Split, first round
     - none
     - 84 nets over 260 ps at SS, 84 buffers (61 s)
   * - Timing repairs on the global routes
     - setup 528 s, hold 465 s, setup again 56 s
     - setup 558 s, hold 499 s (430 hold buffers, RSZ-0064), setup again 45 s
   * - Second electrical repair
     - 42 s
     - 35 s (7 slew violations, 15 buffers)
   * - Split, second round
     - none
     - 8 nets over 260 ps, 8 buffers; among them the response queue's head select nets again, up to
       479.8 ps at a load before the split
   * - Global route, after its repair
     - setup -8.4 ps on 1 endpoint, hold -5.0 ps at FF and +10.1 ps at SS, 10 slew and 0
       capacitance violators
     - setup -0.8 ps on 1 endpoint (``u_data_buffer/g_pair[1].word_high_q[109]``, TNS -0.78 ps),
       hold -5.0 ps at FF and +10.1 ps at SS, 0 slew and 0 capacitance violators
   * - Shift hold session
     - (same script)
     - 10 endpoints repaired with 10 hold buffers (22 s)
   * - Overflow
     - none in the stage's final congestion report
     - none in the stage's final congestion report (0 on every layer); the last incremental route's
       report lists 3 gcells one track over, in the response queue near (103, 19) um (release-4's
       listed 1)
   * - Global-route stage
     - 51 min 35 s
     - 1 h 1 min 5 s (8 threads)

Detailed route
--------------

From 19:13 on 14 threads. The violation counts after each iteration were 46,973, 11,352, 10,133,
1,190, 272, 129, 73, 53 and 53 (release-4: 45,998, 10,908, 9,376, 1,044, 214, 80, 34, 25, 25, then 0),
820,687 um of wire and 974,827 vias after the iteration that left 73. The run was stopped in the
stubborn-tile iteration that followed the two guide-tile iterations (the router's iteration 9,
counted from 0) at 20:50, so no routed database was written.

Not run
-------

The flavour swap, the final stage, ``make signoff SIGNOFF_ARGS=--record``, ``make targets``, the own
checks on the final netlist and ``make handoff`` have not run on release-5. Whether the split clears
sign-off's electrical check (release-4: 12 slew violators at SS on the head select nets) is therefore
open, and the electrical row stays in ``signoff/pending``. The build folder holds the global-route
stage's database and stamps, so ``make signoff SIGNOFF_ARGS=--record`` in the same clone starts at
the detailed route.
