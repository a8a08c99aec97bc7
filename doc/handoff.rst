cni_rx hand-off views
=====================

``cni_rx`` goes to chip integration as a hard block of 278.64 x 127.44 um with its pins on all four
edges, routed on M1 to M7 with its supply mesh on M8 and M9. The top may route over the block only in
the reserved third of the M7 tracks. ``make handoff`` builds the views below into ``build/handoff`` from
the final database of the flow, after ``make final``, and then checks the timing models.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Contents
     - Made by
   * - ``cni_rx.gds``
     - all
     - Layout with the standard cells merged. The SRAM macros have no layout in the PDK, so their
       cells are empty.
     - Copy of the flow's ``6_final.gds``
   * - ``cni_rx.lef``
     - all
     - Abstract: outline, pins, and obstructions that cover every layer in use except the reserved M7
       stripes
     - ``scripts/handoff_lef.tcl``
   * - ``cni_rx.v``
     - all
     - Final netlist without physical-only cells (fill, taps)
     - Copy of the flow's ``6_final.v``
   * - ``cni_rx.spef``
     - all
     - Parasitics of every signal net, extracted by OpenRCX after fill
     - Copy of the flow's ``6_final.spef``
   * - ``cni_rx_slow.lib``
     - SS, 0.63 V, 100 C
     - Timing model of the functional mode: port capacitances, setup and hold of the inputs,
       clock-to-output of the outputs, clock insertion
     - ``scripts/handoff_model.tcl``
   * - ``cni_rx_typical.lib``
     - TT, 0.70 V, 25 C
     - As above
     - ``scripts/handoff_model.tcl``
   * - ``cni_rx_fast.lib``
     - FF, 0.77 V, 0 C
     - As above
     - ``scripts/handoff_model.tcl``
   * - ``func.sdc``, ``shift.sdc``
     - all
     - Constraints of the functional and scan shift modes
     - Copies of ``constraints/``

The corners of the models are those of the platform's Liberty lists: the flow's slow and fast lists,
and the platform's typical (TC) list for typical. The SRAM macros have a typical view only, which every
corner uses, so figures of paths through an SRAM are estimates.

The flow's final report extracts once, with the platform's only OpenRCX rule set. ASAP7 has no minimum
or maximum RC rules, so one SPEF is handed and holds the nominal RC for every corner.

The model's area is the sum of the cell areas, not the outline. The LEF gives the outline.

Rules
-----

- Each timing model is written in an OpenROAD session of its own with one corner's libraries loaded,
  because with several corners loaded ``write_timing_model`` gives every model the slow corner's
  clock-to-output, which would hide hold misses at the top.
- The models are written from ``constraints/handoff.sdc``, which reads the functional constraints
  without their ``set_driving_cell``, because ``write_timing_model`` counts the driving cell into every
  arc and the top would then read hold better than flat timing. The flow and sign-off read
  ``constraints/func.sdc`` as before.
- The abstract blocks every layer in use as a whole, except M7. There it blocks the block's own M7
  shapes and the two thirds of the die between the reserved stripes, and leaves the stripes free for
  the mesh links. The stock abstract would block all of M7.

Model check
-----------

``scripts/check_models.tcl`` reads every model after it is written and fails if a model is missing,
empty, unreadable or has no arcs, if a model lacks a table of the slow model or has one more, or if any
delay of an output arc, at any load, is not below in the faster corner (fast below typical below slow).
``make check-cases`` shows it failing on two model pairs in ``tests/cases``:

- ``models_swapped_corners``: the slow and fast models swapped.
- ``models_two_corner_session``: models written in one session with both corners loaded.

The check only compares the corners' order. A fast model a little below the slow one passes the
fast-to-slow comparison, and only the typical model catches it (see the two-corner session below).

Run on route-3
--------------

We ran the hand-off recipe on a copy of the final database of route-3 (``6_final.odb``, with its
``6_final.spef`` and ``6_final.gds``). That build has no stamps for the ECO and final steps, so
``make handoff`` would have run them again. We ran the recipe alone with ``make -o final handoff``.
The three model sessions took about three minutes each with four threads and 1.6 GB.

.. code-block:: text

   MODEL slow: cni_rx_slow.lib, area 18569.328 um2, 3099 tables, output delay 309.1 to 927.4 ps at the smallest load
   MODEL typical: cni_rx_typical.lib, area 18569.328 um2, 3099 tables, output delay 225.6 to 670.7 ps at the smallest load
   MODEL fast: cni_rx_fast.lib, area 18569.328 um2, 3099 tables, output delay 178.1 to 538.4 ps at the smallest load
   PASS fast below slow: all 6804 output delays, smallest margin 130.2 ps (scan_out[3] from rx_clk3, cell_rise at 2.88000 fF)
   PASS fast below typical: all 6804 output delays, smallest margin 47.0 ps (scan_out[3] from rx_clk3, cell_rise at 2.88000 fF)
   PASS typical below slow: all 6804 output delays, smallest margin 83.2 ps (scan_out[3] from rx_clk3, cell_rise at 2.88000 fF)
   PASS every model

Figures from the models, rising edges, clock-to-output at 11.52 fF (the table's point nearest the
10 fF load of the constraints). Flat slack is the worst slack in
the model's own session, with the flow's extraction and without the driving cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Flat setup slack
     - -207.6 ps
     - +27.7 ps
     - +109.6 ps
   * - Flat hold slack
     - -112.5 ps
     - -109.6 ps
     - -107.5 ps
   * - ``core_clk`` insertion, minimum and maximum
     - 279.1, 580.1 ps
     - 214.4, 435.5 ps
     - 176.8, 351.9 ps
   * - ``rx_clk0`` insertion, minimum and maximum
     - 130.5, 173.1 ps
     - 98.7, 127.0 ps
     - 80.7, 101.2 ps
   * - ``mreq_valid`` clock-to-output
     - 636.8 ps
     - 475.1 ps
     - 384.1 ps
   * - ``mrsp_valid`` clock-to-output
     - 662.3 ps
     - 479.7 ps
     - 376.4 ps
   * - ``tx_retry_request`` clock-to-output
     - 530.6 ps
     - 393.8 ps
     - 316.1 ps
   * - ``reg_ack`` clock-to-output
     - 601.3 ps
     - 435.8 ps
     - 341.5 ps
   * - Clock-to-output over all outputs
     - 321.9 to 940.5 ps
     - 233.6 to 679.8 ps
     - 184.0 to 544.7 ps
   * - ``mreq_ready`` setup, hold
     - -89.4, 282.6 ps
     - -74.6, 212.0 ps
     - -68.3, 171.7 ps
   * - ``lane0_data[0]`` setup, hold
     - 81.4, -54.6 ps
     - 46.3, -29.1 ps
     - 27.9, -15.1 ps
   * - Area
     - 18,569.3 um2
     - 18,569.3 um2
     - 18,569.3 um2

Two further sessions on the same database show why the rules hold:

- With the driving cell of ``func.sdc`` kept, the slow model's clock-to-output rose by 12.6 ps
  (median of 972 values, at most 18.5 ps) and its clock insertion by 15.5 to 29.0 ps.
- With both corners loaded in one session, the fast model carried the slow header (0.63 V, 100 C) and
  a clock-to-output of 93% to 99% of the one-corner slow model's (``mreq_valid`` 610.5 ps against
  384.1 ps from its own session), while its setup and hold were the fast corner's. The check fails it
  on 1,290 of 6,804 values against the slow model of the same session, but on only 5 against the
  one-corner slow model.

The LEF session opened all 15 reserved M7 stripes (6.2 um each) and blocked the 15 spans between them
with the block's 720 M7 shapes. OpenROAD reads the abstract back with 1,043 pins.

Open points
-----------

- Route-3 is not signed off, and its models carry its misses (setup -207.6 ps at SS, hold about
  -110 ps at every corner). The views of the signed-off database have not been built.
- The models cover the functional mode only. No model of the scan shift mode is written.
- ``func.sdc`` and ``shift.sdc`` read the port-budget helper ``sdc.tcl`` of the sign-off installation,
  so they load only where it is installed.
