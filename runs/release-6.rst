release-6: the repaired RTL from an empty build folder
======================================================

``make final`` in the working clone on a build folder that started empty on a new machine, signoff 1.6d,
with the RTL of commit ``5fc3802`` (function-6's three repairs). Synthesis to the tree repair ran from
04:24 to 05:22 (synthesis 2 min 23 s, global placement 10 min, tree repair 37 min). Their inputs are the
same at commit ``a87de8c``.

The global-route stage ran twice. Its first pass, with the script of ``4e29062``, ended at setup
-18.1 ps, hold -38.3 ps at FF on a scan input of the response queue and 14 slew violators at SS. The
hold repair had ended at +1.2 ps, and the leaf resize that follows it moved two leaves (84.9 ps to
65.8 ps) and their registers' clock. The worst slew violator, 393 ps, was the input of a buffer of the
second split round. That detailed route was stopped at once. Commit ``a87de8c`` adds a last pass to
the stage (electrical, hold and setup repair, incremental route, a third split round), and the stage
ran again from 06:06 to 06:41.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - release-5
     - release-6
   * - Tree repair
     - 1,943 buffers, 1,329 hold buffers, setup +3.55 ps, hold -13.89 ps
     - 1,967 buffers in 267 nets, 1,338 hold buffers, setup +2.77 ps, hold -13.51 ps
   * - Global route before its repair
     - setup -119.2 ps, 571 slew and 10 capacitance violators at SS
     - setup -112.7 ps, hold -29.1 ps at FF, 557 slew and 3 capacitance violators at SS
   * - First electrical repair, first split round
     - 778 buffers in 417 nets, 339 resized; 84 nets split
     - 649 buffers in 350 nets, 326 resized; 88 nets split
   * - Timing repairs
     - 430 hold buffers
     - 254 hold buffers, hold +1.2 ps at their end
   * - Second electrical repair, leaf resize, second split round
     - 15 buffers; 8 nets split
     - 20 buffers in 10 nets; 2 leaves one size up; 18 nets split
   * - Last pass (new)
     - none
     - 40 buffers in 22 nets, 2 resized; 6 hold buffers (hold -38.3 ps to +10.0 ps); 3 nets split
   * - Global route, after its repair
     - setup -0.8 ps, hold -5.0 ps at FF, 0 slew violators
     - setup -9.4 ps on 1 endpoint (``u_response_queue/g_response.g_entry[18].u_gate/u_icg_clone3/ENA``,
       TNS -9.38 ps), hold +5.4 ps at FF and +26.0 ps at SS, 9 slew and 0 capacitance violators at SS
   * - Overflow
     - none in the final congestion report
     - none in the final congestion report (0 on every layer); the last incremental route's report
       lists 4 gcells one track over in the response queue near (118, 25) um
   * - Shift hold session
     - 10 hold buffers
     - 10 hold buffers (25 endpoints behind the register port's inputs)

The nine slew violators after the stage lie on two nets of the response queue, the enables of two
entries' gate copies with one other gate each (``start[127]``, up to 544.7 ps, and ``start[27]``, up to
354.7 ps). ``start[127]`` comes from an AND3x1 at x = 68 um and reaches three gate copies up to
x = 130 um. Before the third split
round no net there read more than 270 ps. The incremental route of that round moved these nets onto
longer paths through the hot spot near (118, 25) um, which no later step repairs.

Detailed route
--------------

From 06:41 on 14 threads. The violation counts after each iteration were 47,865, 12,337, 11,058,
1,460, 566, 412, 307, 258, 166, 142, 106, 79, 45, 45, 12, 12, 2 (iteration 16) and 1 from iteration 21
on, a short on M2. Its stubborn-tile iterations then took up to 15 minutes each without removing the
short, and the run was stopped in iteration 53 at 09:28.

Not run
-------

The detailed route was stopped before its last iteration, so no routed database was written, and the flavour swap, the final
stage, ``make signoff SIGNOFF_ARGS=--record``, ``make targets``, the own checks on the final netlist and
``make handoff`` have not run on release-6. The build folder holds the global-route stage's database and
stamps.
