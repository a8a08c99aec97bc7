cni_rx hand-off views
=====================

``cni_rx`` goes to chip integration as a hard block of 278.64 x 127.44 um with its pins on all four
edges, routed on M1 to M7 with its supply mesh on M8 and M9. The top may route over the block only in
the reserved third of the M7 tracks. ``make handoff`` builds the views below into ``build/handoff`` from
the final database of the flow, after ``make final``, and then checks the timing models and the
constraints. ``build/handoff/check`` holds the reference timing and the files of the checks, which are
not views.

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
       clock-to-output of the outputs, clock insertion. The setup, hold and clock-to-output tables
       carry the block's OCV as margins.
     - ``scripts/handoff_model.tcl``, margins by ``scripts/handoff_margin.tcl`` and
       ``scripts/model_margin.tcl``
   * - ``cni_rx_typical.lib``
     - TT, 0.70 V, 25 C
     - As above
     - As above
   * - ``cni_rx_fast.lib``
     - FF, 0.77 V, 0 C
     - As above
     - As above
   * - ``cni_rx_func_slow.sdc``, ``cni_rx_func_typical.sdc``, ``cni_rx_func_fast.sdc``
     - one each
     - Constraints of the functional mode, with every port budget as a plain number at that corner.
       They read in any STA tool without the sign-off installation.
     - ``scripts/handoff_sdc.tcl``
   * - ``cni_rx_shift_slow.sdc``, ``cni_rx_shift_typical.sdc``, ``cni_rx_shift_fast.sdc``
     - one each
     - As above, for the scan shift mode
     - ``scripts/handoff_sdc.tcl``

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
- Each model carries the block's OCV as margins on its setup, hold and clock-to-output tables,
  because ``write_timing_model`` writes nominal arcs and a top cannot derate a check arc by its data
  and clock parts (see OCV margins).
- The abstract blocks every layer in use as a whole, except M7. There it blocks the block's own M7
  shapes and the two thirds of the die between the reserved stripes, and leaves the stripes free for
  the mesh links. The stock abstract would block all of M7.
- The plain constraints are written one mode and one corner a session, with that corner's libraries
  loaded, because each port budget takes the clock arrival of that corner.

Plain constraints
-----------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` count the mesh, transmit and scan port budgets
from the mean clock arrival at the block's registers. The sign-off installation's port-budget helper
(``/opt/signoff/sdc.tcl``) finds the register clock pin nearest that mean, and the SDC names it as the
``-reference_pin`` of each port delay. These files therefore read only where sign-off is installed, and
a budget means nothing to a tool that has no clock tree to trace.

``scripts/handoff_sdc.tcl`` turns them into plain numbers. For one mode and one corner it reads the
final database, the mode's SDC and the flow's SPEF, writes the constraints as OpenSTA holds them
(``write_sdc``), and writes every port delay that has a reference pin again as a delay from the
clock's source. OpenSTA seeds such an input delay from the reference pin's clock path of the same
analysis as the data path, and takes an output delay's target clock from that pin in the same way,
each with its derate. The plain numbers are therefore:

.. list-table::
   :header-rows: 1

   * - Command
     - Clock arrival at the reference pin
     - Plain number
   * - ``set_input_delay -max``
     - late, rising edge
     - budget plus arrival
   * - ``set_input_delay -min``
     - early, rising edge
     - budget plus arrival
   * - ``set_output_delay -max``
     - late, rising edge
     - budget minus arrival
   * - ``set_output_delay -min``
     - early, rising edge
     - budget minus arrival

The check below finds the same slack with the plain numbers to 0.0004 ps, so OpenSTA gives no
common-path credit between a launch clock and an output delay's reference pin that a plain number
would lose. A port delay with ``-clock_fall``, or a reference pin that sees no rising edge
of the delay's clock, stops the script.

We chose ``write_sdc`` over a wrapper that records the SDC commands as they run. ``write_sdc`` gives
the constraints after every loop, query and helper call of the source, in standard commands, and our
script changes only the lines whose meaning it knows. A recording wrapper would have to turn every
object list back into names and stand beside the helper's own wrappers of OpenSTA's port delay
commands. The price is that the written file lists every object by name (about 3,100 lines) and keeps
none of the comments, so the reasons of the exceptions stay in ``constraints/``.

Each file begins with a short header that names the script, the source SDC, the corner and the
SHA-256 of ``6_final.odb``, and then sets the units (ps, fF). The mode ``model`` writes
``handoff.sdc`` the same way into ``check/``, for the model timing check.

``scripts/check_handoff_sdc.tcl`` reads each plain file in a fresh session at its corner, on the
handed ``cni_rx.v`` and ``cni_rx.spef``, and never loads the helper. It fails on:

- a missing or empty file
- a command that is not a standard SDC command, or any text that needs the sign-off installation
  (``-reference_pin``, ``/opt/signoff``, the helper's procedures)
- an SDC that does not read, a name that matches nothing, or the helper found loaded
- any difference of more than 0.5 ps from the session of the source SDC, in the worst setup and hold
  slack of each path group or in the setup and hold slack of any of the 1,041 signal ports.

A port's slack is that of its pin, so an input counts every path that starts there and an output
every path that ends there. The reference timing comes from the session of ``scripts/handoff_sdc.tcl``
itself, which has the source SDC loaded. The numbers are written to 0.1 fs and both sessions use the
same delay calculator, so any difference above rounding means a changed budget. We keep the tolerance
at 0.5 ps, below the 1 ps between the closest budgets of the constraints (470 and 471 ps). ``make
handoff`` runs the
check on its own failing cases:

- ``handoff_sdc_budget_moved``: the ``-max`` input delay of ``mreq_ready`` 1 ps later.
- ``handoff_sdc_helper_sourced``: the helper sourced at the top of the file.

OCV margins
-----------

``write_timing_model`` sets the derates of the constraints aside while it writes a model, as it does
the port delays and loads, so the arcs it writes are nominal. Flat timing derates the data path late
and the capture clock early for setup, and the reverse for hold, by 5% on cells and nets and by 10%
on the SRAM macros. The top cannot restore this. A derate on a check arc would scale the whole arc,
not its data and clock parts, and OpenSTA derates check arcs only under ``-cell_check``. We
therefore measure the OCV on the flat block and add it to the model as margins.

The model session writes the model without OCV to ``check/cni_rx_CORNER_nominal.lib``. After the
plain constraints are written, ``scripts/handoff_margin.tcl`` opens the final database again at the
same corner with the model mode's plain constraints (``check/cni_rx_model_CORNER.sdc``). Their port
delays are numbers, so they stay where they are when the derates are removed, whereas a delay from a
reference pin would move with that pin's derated clock arrival. The session stops unless it finds the
flat reference of the model mode to 0.5 ps at every path group and port. It then measures every port
at each edge, removes every derate (``unset_timing_derate``) and measures again.

.. list-table::
   :header-rows: 1

   * - Model table
     - Measured at the port, per edge
     - Margin added
   * - Setup (``rise_constraint``, ``fall_constraint`` of ``setup_rising``)
     - Setup slack of the input
     - Slack without derates minus slack with them
   * - Hold (the same tables of ``hold_rising``)
     - Hold slack of the input
     - Slack without derates minus slack with them
   * - Clock-to-output (``cell_rise``, ``cell_fall`` of ``rising_edge``)
     - Late arrival at the output
     - Arrival with derates divided by 1.05, minus arrival without them

The top derates the model's clock-to-output like any cell delay, by its late derate of 1.05, as the
model timing check does. An output therefore takes only the OCV beyond that derate, which is the
extra 5% of an SRAM macro in its path. On the pre-route copies below, every output margin was within
0.001 ps of zero, so no output path there passes a macro. The session reads the 1.05 from the plain
constraints and stops if they do not hold exactly one global late cell derate. A top that derates
the model by less than 1.05 reads the outputs optimistic by the difference.

``check/model_margins_CORNER.txt`` holds a line for each port, kind (setup, hold, delay) and edge,
with the margin and the two measurements. An edge without such timing has ``none``, for example
the hold of the register port and reset inputs, which are false paths, and output bits that no
timed path reaches. ``scripts/model_margin.tcl`` then adds each margin to every value of the
pin's table of that kind and edge, and writes ``cni_rx_CORNER.lib`` with the margins described in its
comment header and library comment. It fails, and writes no model, when:

- a setup, hold or clock-to-output table has no margin, or ``none``, for its pin and edge
- a pin has two arcs of one kind, since a single margin per pin and kind could leave the arc of a
  second clock optimistic
- a timing type or table is not one it knows, or a line of either file does not parse.

The transition tables and the clock insertion arcs (``min_clock_tree_path``,
``max_clock_tree_path``) are left as written. The model has no early clock-to-output, so no output
takes a hold margin (see Model timing check). A margin is one number per pin, kind and edge, for
every load of the table, and the worst path of a port is the same with any port delay, so the
margins do not depend on the budgets. ``make handoff`` runs ``scripts/model_margin.tcl`` on the
failing case ``model_margin_missing_pin``, the slow margins without those of ``mreq_ready``, which
must be refused at ``mreq_ready``. The case ``model_timing_no_margin`` of the model timing check
shows that a model without margins fails there.

Model timing check
------------------

``scripts/check_model_timing.tcl`` holds each corner's model against the block's flat timing at that
corner. It writes a wrapper with the block's ports and the model as its only cell, reads that corner's
libraries, the model and the abstract, and applies the model mode's plain constraints (``handoff.sdc``
as numbers, so without the driving cell). The constraints on internal pins and cells are left out (7
commands, all lane crossings), and one that joins a port to an internal object would fail the check.
The flat reference is the session of the model mode. The top is expected to derate the model like any
other cell, so the wrapper keeps the constraints' 5% derates. They leave the check arcs as they are,
so the inputs compare with their setup and hold margins in full.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports compared
     - Sides
   * - PHY lanes (``rx_clk0`` to ``rx_clk3``)
     - ``lane0_data[0]``, ``lane0_valid``, ``lane2_data[31]``, ``lane3_data[63]``
     - setup, hold
   * - Mesh inputs (``core_clk``)
     - ``mreq_ready``, ``mrsp_ready``
     - setup, hold
   * - Mesh outputs (``core_clk``)
     - ``mreq_valid``, ``mreq_data[0]``, ``mrsp_valid``, ``mrsp_data[0]``
     - clock-to-output (setup slack)
   * - Transmit block port (``core_clk``)
     - ``tx_credit_return[0]``, ``tx_retry_request``, ``tx_retry_sequence[7]``, ``tx_link_ready``
     - clock-to-output (setup slack)
   * - Scan inputs (``rx_clk0``, ``core_clk``)
     - ``scan_in[0]``, ``scan_in[4]``
     - setup, hold
   * - Scan outputs (``rx_clk0``, ``core_clk``)
     - ``scan_out[0]``, ``scan_out[7]``
     - clock-to-output (setup slack)

A compared port fails when the model reads more than 2 ps better than flat timing, or more than 20 ps
worse. The check arcs are single values, and the output tables are nearly linear in load, so their
interpolation adds a fraction of a ps. Outputs read a few ps worse (up to 14.6 ps at SS). We take
this to be the load model: the output tables add the driver's delay for the whole load of the port net
(about 18 fF at ``mreq_valid``, the port wire and the constraints' 10 fF) as lumped capacitance,
where flat timing sees the wire's resistance shield the far end. We have not separated it further.
The 20 ps limit allows for that and still catches a model of the wrong corner. In the functional mode
the scan inputs are timed at the SI pins of their first flops, in the model as flat.

Two kinds of port are reported without a verdict, because a Liberty model cannot carry them:

- Output hold. ``write_timing_model`` writes one clock-to-output, the late one, so a top reads every
  output's hold from the late path.
- The register port (``reg_*``). It is asynchronous, and its bounds (``set_max_delay 600
  -ignore_clock_latency``) leave out clock latency. The model's arcs count from the clock port and
  include the clock insertion, so ``reg_*`` inputs read better by the capture clock insertion and
  ``reg_ack``, ``reg_rdata`` worse by the launch clock insertion. A top must bound the register port
  from the block's flat figures (the reported flat slack), never from the model.

``make handoff`` runs the check on three failing cases, each of which counts only when the check
names the port given:

- ``model_timing_shifted_arc``: the clock-to-output table of ``mreq_valid`` 30 ps early.
- ``model_timing_wrong_corner``: the fast model checked at the slow corner (``mreq_valid``).
- ``model_timing_no_margin``: the slow model without OCV margins (``mreq_ready``).

Corner order check
------------------

``scripts/check_models.tcl`` reads every model after it is written and fails if a model is missing,
empty, unreadable or has no arcs, if a model lacks a table of the slow model or has one more, or if any
delay of an output arc, at any load, is not below in the faster corner (fast below typical below slow).
``make check-cases`` shows it failing on two model pairs in ``tests/cases``:

- ``models_swapped_corners``: the slow and fast models swapped.
- ``models_two_corner_session``: models written in one session with both corners loaded.

The check only compares the corners' order. A fast model a little below the slow one passes the
fast-to-slow comparison, and only the typical model catches it (see the two-corner session below).

Run on pre-route copies of the release run
------------------------------------------

We developed the margins before the release run had a routed database, on copies of two of its
databases in our own build folder, each under the name ``6_final.odb``. These are not the figures of
the release.

- ``4_cts.odb``, after clock tree repair, with parasitics estimated from placement
  (``HANDOFF_PARASITICS=placement``).
- ``5_1_grt.odb`` (sha256 4322008bd9e9264d...), after global routing, with parasitics estimated from
  its global routes (``HANDOFF_PARASITICS=global_routing``).

For each corner we ran the model session, the plain constraints of the model mode, the margin
session, ``scripts/model_margin.tcl``, and the model timing check twice, on the model without margins
and on the handed model. Each session ran by its ``ORFS_RUN`` line with four threads, one at a time,
and took under a minute. The LEF session and a netlist written from the database gave the check its
abstract and its ports. The plain constraints of the func and shift modes and their check were not
run, because the check reads a SPEF, and neither was the whole of ``make handoff``.

Figures from ``5_1_grt.odb``, the model timing check in ps of model against flat:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Flat worst setup, hold slack (model session)
     - +5.5, +26.2 ps
     - +111.6, +16.8 ps
     - +149.5, -2.8 ps
   * - Largest setup margin
     - 29.87 ps (``mrsp_ready`` fall)
     - 23.24 ps (``mrsp_ready`` fall)
     - 20.31 ps (``mrsp_ready`` fall)
   * - Largest hold margin
     - 25.17 ps (``scan_in[7]`` rise)
     - 20.35 ps (``scan_in[7]`` fall)
     - 17.60 ps (``scan_in[7]`` fall)
   * - Largest clock-to-output margin
     - 0.0001 ps
     - 0.0001 ps
     - 0.0001 ps
   * - Inputs without margins
     - +14.2 to +29.9
     - +10.6 to +23.2
     - +8.9 to +20.3
   * - Inputs with margins
     - -0.0002 to +0.0001
     - -0.0001 to +0.0001
     - -0.0001 to +0.0002
   * - Outputs, with and without margins
     - -8.7 to -16.9
     - -5.9 to -11.1
     - -4.3 to -7.7
   * - Failing sides of the 26 compared, without and with margins
     - 16, 0
     - 16, 0
     - 16, 0

Each model took margins in 595 setup, 540 hold and 954 clock-to-output tables. The corner order
check passed on the three models with margins (smallest margin 40.3 ps, fast below typical), and
the cases ``model_timing_no_margin`` (``mreq_ready`` setup +29.6 ps), ``model_timing_shifted_arc``,
``model_timing_wrong_corner`` and ``model_margin_missing_pin`` failed as they must. The two plain
constraints cases could not be made, for want of the func mode's plain constraints.

On ``4_cts.odb`` the figures were close (largest setup margin 29.60 ps at SS, inputs with margins
within 0.0002 ps, 16 failing sides without margins and none with them at every corner). A first
run on ``4_1_cts.odb``, before clock tree repair, also placed every input within 0.0003 ps, but
``scan_out[0]`` read 21.2 ps worse than flat at SS, with and without margins, and failed the 20 ps
pessimistic limit. The output margins there were zero as well, so that miss comes from the output
load model.

Flat timing has setup or hold at 73 port edges of the slow corner that the model has no table for:
setup and hold at the clock ports, ``scan_en`` and ``scan_mode`` under case analysis, the falling
edge of the five reset inputs (the model has the rising one only), and both edges of 25 register port
bits (``reg_addr[0]``, ``reg_addr[1]`` and 23 of ``reg_wdata``), which have no setup arc in the model.
``scripts/model_margin.tcl`` lists them and fails on none of them, since they are gaps of the model,
not of its margins. We have not traced why ``write_timing_model`` leaves these arcs out.

Run on the route-3-era database copy
------------------------------------

We developed the checks on a copy of a routed database of the route-3 era (``6_final.odb``,
``6_final.spef``, ``6_final.v``, with the GDS of its earlier hand-off). It has the older RTL, so its
figures are not those of the current design, and its flat timing misses setup at SS and hold at TT
and FF. We ran every session of ``make handoff`` by its ``ORFS_RUN`` line, four sessions at a time
with one thread each. A session on this database took 2 to 2.5 minutes, the model timing check under
half a minute. We then ran the whole recipe with ``make -o final handoff HANDOFF_THREADS=1`` (one
session at a time, 32 minutes). It gave the same figures, passed every check but the model timing
check, saw all four cases fail their checks, and ended with an error for the model timing check.

The model sessions read a worst slack of -105.7 ps (setup) and +15.3 ps (hold) at SS, +66.5 and
-25.2 ps at TT, and +143.4 and -55.0 ps at FF, and the models' area is 18,934.1 um2. The route-3 run
below read -207.6 ps, -112.5 ps and 18,569.3 um2 with the same scripts, so this copy is probably a
later database of that era. We have not traced which run made it.

The plain constraints carry these clock arrivals at the reference registers (early and late, ps):

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - Slow
     - Typical
     - Fast
   * - func, ``core_clk``
     - 346.9, 396.6
     - 236.1, 270.0
     - 193.0, 220.0
   * - func, ``rx_clk0``
     - 161.6, 187.7
     - 120.0, 138.6
     - 96.6, 111.1
   * - shift, ``core_clk``
     - 311.5, 355.4
     - 229.3, 261.0
     - 184.7, 209.8
   * - shift, ``rx_clk0``
     - 143.3, 164.8
     - 108.3, 124.5
     - 87.4, 100.2

Every plain file passed its check against the session of its source SDC:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - ``core_clk`` setup, hold (ps)
     - Largest difference over 6 groups and 1,041 ports (ps)
   * - func
     - slow
     - -111.3, +15.3
     - 0.0001
   * - func
     - typical
     - +66.5, -26.2
     - 0.0001
   * - func
     - fast
     - +133.4, -55.5
     - 0.0002
   * - shift
     - slow
     - +1511.1, +17.7
     - 0.0003
   * - shift
     - typical
     - +1619.0, -26.2
     - 0.0003
   * - shift
     - fast
     - +1672.6, -55.5
     - 0.0004

As a further test we read ``cni_rx_func_slow.sdc`` with the netlist and SPEF in the standalone OpenSTA
binary (``sta``, 3.1.0), which is not part of ``make handoff``. It read without a warning and matched
the reference within 0.0001 ps at every group and port. No other STA tool is installed on this
machine, so no third tool has read the files.

These models had no OCV margins yet, and the model timing check failed at every corner:

.. list-table::
   :header-rows: 1

   * - Figure (model against flat, ps)
     - Slow
     - Typical
     - Fast
   * - Inputs, setup and hold (compared)
     - +14.7 to +24.6
     - +10.8 to +19.4
     - +8.6 to +16.4
   * - Outputs, clock-to-output (compared)
     - -7.0 to -14.6
     - -4.1 to -9.7
     - -3.0 to -7.2
   * - Output hold (reported)
     - +22.7 to +96.0
     - +15.9 to +67.2
     - +11.6 to +51.8
   * - ``reg_*`` inputs, setup (reported)
     - +316.2 to +351.1
     - +236.5 to +263.4
     - +191.5 to +213.8
   * - ``reg_ack``, ``reg_rdata[0]``, setup (reported)
     - -351.0, -372.1
     - -262.6, -275.8
     - -211.7, -222.5
   * - Failing sides of the 26 compared
     - 16, every input side
     - 16, every input side
     - 16, every input side

Every input read better in the model because the models carried no OCV. ``write_timing_model`` sets
the derates aside while it writes a model, as it does the port delays and loads, so its setup and hold
arcs are nominal. Flat timing derates the data path late and the capture clock early (or the reverse
for hold). A derate on the model's check arcs would scale the whole arc, not its data and clock
parts, so the top cannot restore it. In a separate flat session at SS with the derates set to 1.0,
``lane0_data[0]`` read 482.78 ps of setup slack and ``lane0_valid`` 445.26 ps, which are the model's
figures to 0.01 ps. The gap grows with the data path and the capture clock's insertion, so it is
largest at the ``core_clk`` inputs. At FF the model gives ``mreq_ready`` 16.8 ps of hold where flat
timing gives 3.5 ps.

Outputs need no such correction, since the top derates the model's clock-to-output like a cell delay.
They read 3.0 to 14.6 ps worse, from the load model described above.

The case ``model_timing_shifted_arc`` failed the check at ``mreq_valid`` (+23.6 ps at SS), and the
case ``model_timing_wrong_corner`` at 24 of the 26 compared sides (``mreq_valid`` +253.7 ps). The two
plain constraints cases failed theirs (``mreq_ready`` setup 1.0 ps worse, and ``source
/opt/signoff/sdc.tcl`` refused as command 1).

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

- Neither database is signed off, and the views carry their misses. The views of the signed-off
  database have not been built.
- The OCV margins have been measured on pre-route databases only, with estimated parasitics. The
  models of the final database with its SPEF have not been written or checked.
- The output margins assume that the top derates the model's clock-to-output by 1.05 late. The
  clock insertion arcs carry no OCV.
- The model has no table for some edges that flat timing checks (the falling edge of the reset
  inputs, 25 register port bits on ``5_1_grt.odb``). A top does not time them from the model.
- The models do not carry output hold or the register port's bounds (see Model timing check).
- The models cover the functional mode only. No model of the scan shift mode is written.
- The plain constraints hold the reference registers' clock arrivals of one database, so they are
  written again from every new database (``make handoff`` does) and hold for no other netlist.
- Only OpenSTA, in OpenROAD and as the standalone binary, has read the plain constraints.
- The plain constraints keep none of the comments of ``constraints/``, where the reasons of the
  exceptions stay.
- The hand-off cases need the views, so ``make handoff`` runs them and CI's ``make check-cases`` does
  not.
