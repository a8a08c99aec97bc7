release-1: the whole run from an empty build folder for release 1.0
===================================================================

``make signoff`` in a clean clone with an empty build folder, at commit ``dd15571`` from the tree stage
on (synthesis to global placement came from the first attempt at commit ``0fe62af``, whose flow inputs
up to placement are the same). signoff 1.6d.

First attempt
-------------

At commit ``0fe62af`` the detailed router never cleared the clock trunk's rule: 102 Rect Only markers
after 5 iterations and 45 after 50, all on M5 on 10 trunk nets, where the double-width wire meets a via.
The run was stopped. The trunk rule now keeps the default M5 width (commit ``dd15571``, design review,
closure row 12), and the run went on from the tree stage.

.. code-block:: text

   Viol/Layer          M2     M3     M4     M5
   Metal Spacing        0      0      0      3
   Recheck              1      4      1      0
   Rect Only            0      0      0     45

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Tree repair
     - setup +5.29 ps, hold -13.29 ps (RSZ-0060, buffer cap)
   * - Global route, before its repair
     - setup -102.4 ps at a response queue head gate copy enable, TNS -4,282 ps, hold -33.7 ps at FF,
       212 slew and 6 capacitance violators
   * - Global route, after its repair
     - setup +3.5 ps, hold +7.0 ps at FF and +21.5 ps at SS, 0 slew and capacitance violators, no
       overflow, 957,409 um (19.6 min)
   * - Detailed route
     - 0 violations, 807,251 um, 936,879 vias (36.8 min, 14 threads)
   * - Flavour swap on the flow's extraction
     - setup -57.1 ps before, -10.2 ps after (192 cells to SLVT), hold +7.1 ps

Sign-off
--------

The call inside ``make signoff`` stopped at once, because signoff refuses ``--record`` with
``--release`` (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``). ``signoff run signoff/cni_rx.toml -j 8 --out build/signoff/cni_rx --record`` was then run
by hand on the same build (22 minutes):

.. code-block:: text

   SIGNOFF FAIL cni_rx (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical

``rtl`` failed only because its pending row no longer covers a miss: every output, register, clock,
reset and macro input is proved, and 64 random runs find no difference. The row is removed. The open
checks:

- slack: func SS setup -0.5 ps on 2 of 37,226 endpoints (``mrsp_ready`` to
  ``u_response_port/data_payload[85]``). Hold passes everywhere (+7.1 ps at FF), shift passes.
- clocks: clock slew 145.6 ps at TT on 413 of 17,611 pins (response queue entries), and port skew
  52.0 ps at SS and 48.3 at TT at ``u_port_reset/u_second`` (1 of 504 port registers, 47.05 allowed).
- electrical: 84 slew violators at SS (worst 0.433 ns at ``u_response_queue/_7767_/A``), no
  capacitance violator.

routing, drc, lvs, ir (2.00% VDD, 2.85% VSS), power (117.1 mW at TT), bench (17 of 17), coverage
(100%), mutants (28 of 30, control 17 of 20) and gatesim (20 of 20) pass. ``runs/signoff.csv`` is
this run's record. The release bars (``make release``) have not been run on it.

Own checks and targets
----------------------

Beside sign-off: ``SCAN SHIFT PASS: 8 chains, 253 bits each``, ``X-SIM PASS``, ``LATENCY PASS``, and
``make handoff`` with every check and case passing (models within limits of flat timing at all three
corners with the OCV margins, plain constraints within 0.0005 ps). ``make targets`` on sign-off's
extractions:

.. code-block:: text

   TARGET clock_insertion_ps/core_clk/slow 387.7 350 FAIL
   TARGET clock_skew_ps/core_clk/slow 100.4 80 FAIL
   TARGET clock_insertion_ps/core_clk/fast 265.0 350 PASS
   TARGET clock_skew_ps/core_clk/fast 82.4 80 FAIL
   TARGET slvt_cell_pct 0.70 28 PASS
   TARGET core_utilization_pct 55.59 80 PASS
   TARGET m7_block_track_pct 39.92 66.67 PASS
   TARGET m7_reserved_tracks_with_signal 0 0 PASS

Lane clocks: insertion 147.2 to 165.2 ps at SS and 97.5 to 107.6 at FF, skew 19.1 to 33.8 ps. Gray
buses, lanes 0 to 3: skew 74.2, 53.1, 73.3, 47.8 ps at SS and 40.0, 25.3, 40.0, 25.8 at FF; delay
148.4, 106.9, 103.5, 98.0 ps at SS and 74.1, 54.5, 52.2, 49.3 at FF.

The layout picture ``runs/cni_rx_release.png`` is this run's final database, drawn by ``make
layout-image-final`` and reduced as in route-7.

Not done
--------

- ``make release`` (the release bars on this record) was not run, so release 1.0 is not cut and no tag
  is set.
- The misses above are small enough for the routed ECO stage (resizing on the two setup endpoints,
  slew repair on the response queue nets, stronger leaves for the 413 clock pins), which has not run on
  this database.
- The integration notes and the hand-off notes still give the figures of earlier runs.
