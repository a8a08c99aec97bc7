cni_rx integration notes
========================

``cni_rx`` is the receive side of one socket-to-socket coherent link. The SoC places four copies, one per
link, each as the same hard block of 278.64 x 127.44 um. Four PHY lanes abut it on the south edge, the
mesh stop sits 0.3 mm to the north, the link transmit block lies to the west, and the register port and
scan come in from the east. The block routes signals on M2 to M7, leaves a third of the M7 tracks to the
top, and carries its supply mesh on M8 and M9.

Port behaviour is specified in the cni_rx interface, and the sizes and budgets are derived in the cni_rx
plan. The views themselves are described in cni_rx hand-off views. Corners are SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C).

The layout of these notes is release-8, built at commit ``a027761`` from the RTL of commit ``5fc3802``
(run record runs/release-8.rst). Its sign-off run (signoff 1.6d) ended ``SIGNOFF PASS`` with all 28
checks passed. The project's own checks that ``make signoff`` runs beside it passed as well (scan
shift, the four-state simulation of the synthesized and of the final netlist, lane-to-queue latency,
the hand-off views and port timing), and ``make targets`` after it met every target. Setup passes in
both modes at SS, TT and FF with +3.5 ps at worst (functional mode, SS), and hold with +3.6 ps (shift
mode, FF). No pin is over the slew limit, the clock slew at TT is 55.8 ps at worst against 60 ps, and
every clock meets its insertion and skew targets at both corners.

The release bars (``make release``) passed after it (``SIGNOFF PASS``, 29 checks, its record within
2% of ``runs/signoff.csv``). The layout was not rebuilt from an empty build folder at ``a027761``,
because the stages up to ``make route-fix`` were kept
from the folder's earlier build of the same RTL. The other open items and the estimates are listed under
Estimates and open items.

Every figure that depends on a run names the run that made it. The result tables are release-8's, read
from its sign-off, ``make targets``, ``make scan-shift``, ``make x-sim``, ``make handoff`` and ``make
port-timing``, and the last section says where in the build folder each figure was read. The pin order
is release-8's. The supply straps and the M7 stripes are placed by the flow scripts from the outline,
and their positions below were read from release-8's final database and LEF abstract. Figures of paths
through an SRAM rest on the typical-only SRAM models and are estimates.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die (outline of the LEF abstract)
     - 278.64 x 127.44 um, origin at the lower-left corner, long side south (2.19:1)
   * - Core
     - 274.32 x 123.12 um, inset 2.16 um on every side
   * - Orientation checked
     - R0 only
   * - Signal layers
     - M2 to M7, pins on M4 (west and east) and M5 (north and south)
   * - Supply layers
     - M8 (horizontal) and M9 (vertical) straps, supply pins on M9
   * - Free for the top
     - The 15 reserved M7 stripes (see Routing over the block)

The outline has been fixed since RTL freeze (``CORE_SIZE_UM`` in the flow configuration), so it does not
change with a run. The ten SRAMs stand in a row flush with the north edge of the core, and the east and
west pins stay below that row.

Each copy takes its own four PHY lanes on the south edge and its own mesh stop to the north. We have run
the block in R0 only. A copy mirrored about the vertical axis (MY) reverses the lane order along the
south edge and moves the reserved M7 stripes, which are not symmetric about the die's centre, so the top
would need its own PHY lane order and its own mesh link tracks over that copy.

Pins
----

Every signal pin is a single rectangle that touches the outline, centred on a routing track: 0.024 um
wide and 0.240 um deep on M5 on the north and south edges, 0.240 um deep and 0.024 um wide on M4 on the
west and east edges. ``flow/pins.tcl`` places each group evenly over its span and snaps each pin to the
nearest track, so the steps inside a bus alternate by one track pitch (48 nm on M4 and M5).

The tables below are generated from a final database by ``scripts/pin_table.tcl``, which also writes the
pin rows as ``build/handoff/cni_rx_pins.csv``. The second table lists every signal pin, one row a pin, so
no bus is summarized there. The first gives each bus's span and its smallest and largest step as an
overview only. Pins are ordered by edge (south, north, west, east) and then from the west end (north and
south edges) or the south end (west and east edges). The script fails, and writes nothing, if a pin has
no placement, lies off the outline, or sits on a layer outside M2 to M7.

The database is the final one of release-8, and the first line below gives its MD5. Every pin row, in
both tables, equals that of release-7's final database, so the pin order has not moved.

.. include:: pin_order.rst

The supply pins ``VDD`` and ``VSS`` are not in the table. They are the M9 straps described under Power.

Lane ports (south)
------------------

The four PHY lanes abut the south edge in lane order, lane 0 at the west end and lane 3 at the east end.
Each lane's pins span about 54 um in the middle of its own quarter of the core, and within the group the
order is ``rx_clkN``, ``rx_rst_nN``, ``laneN_valid``, then ``laneN_data[0]`` to ``laneN_data[63]`` from
west to east. Under each group sits the lane's placement region with its capture register, elastic
buffer and pointer synchronizers.

The lane inputs are timed against the lane's own clock at the pin, because the PHY abuts. Their input
delay is 400 ps at most and 40 ps at least after the rising edge of ``rx_clkN`` at the block's pin. The
PHY must therefore launch ``laneN_data`` and ``laneN_valid`` so that they settle within 400 ps of its
clock edge at our pin and change no earlier than 40 ps after it. The block's share is
999.7 - 400 - 30 = 570 ps from the pin to the capture flops. No lane port is timed against ``core_clk``.

Mesh ports (north)
------------------

The mesh stop sits 0.3 mm north of the block. ``mreq_`` (requests and snoops) takes the west half of the
north edge, ``mrsp_`` (responses and data) the east half, and ``core_clk`` and ``core_rst_n`` lie between
them. Both ports are valid/ready on ``core_clk`` with 320 data bits.

Every mesh input and output has a budget of 470 ps outside the block, and the transmit block port
(west) one of 425 ps. The budgets count from the mean ``core_clk`` arrival at the block's ``core_clk``
registers (``at_mean_arrival`` in the constraints), not from the clock pin, so the block's clock
insertion does not come out of them. The block keeps 941 - 470 - 28 = 443 ps for its own side of each
mesh path and 941 - 425 - 28 = 488 ps for each transmit port output, and its port registers must lie
within the port skew limit of that mean. The minimum delays are 0 ps in both directions.

For the top this means:

- The mesh stop's registers and the transmit block's must be clocked at the same time as the block's
  port registers, that is, with ``core_clk`` latency at the stop equal to the mean arrival below. The
  top has the whole 470 ps (425 ps) for the stop's clock-to-output or setup, the 0.3 mm of wire with
  its repeaters, and its own clock uncertainty.
- With minimum delays of 0 ps, any lateness of the stop's clock against that mean comes out of the
  stop's own hold margin, and any earliness comes out of the block's hold margin on ``mreq_ready`` and
  ``mrsp_ready``. The top must balance within the port skew both ways.
- Top-level timing should read the hand-off Liberty models, whose clock pins carry the block's insertion,
  rather than these budgets alone.

Slack in the table is setup at SS and hold at FF, in functional mode.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 28 12 12 12 24 12

   * - Figure
     - Limit
     - SS
     - FF
     - Note
     - Run
   * - Mesh outputs against 470 ps
     - slack >= 0
     - +126.3 ps
     - +37.3 ps
     - Worst at ``mrsp_data[314]`` (SS) and ``mrsp_data[73]`` (FF). 419 of the 642 outputs are timed,
       the other 223 are tied to a constant
     - release-8
   * - ``mreq_ready`` into the block
     - slack >= 0
     - +36.9 ps
     - +17.5 ps
     - To ``u_request_port/port_data[11]`` (SS) and ``u_request_port/data_valid`` (FF)
     - release-8
   * - ``mrsp_ready`` into the block
     - slack >= 0
     - +17.8 ps
     - +15.8 ps
     - To ``u_response_port/data_payload[200]`` (SS) and ``u_response_port/data_valid`` (FF)
     - release-8
   * - Transmit port outputs against 425 ps
     - slack >= 0
     - +142.5 ps
     - +66.0 ps
     - Worst at ``tx_ack_sequence[5]`` (SS) and ``tx_credit_return[7]`` (FF)
     - release-8
   * - Lane inputs against 400 ps and 40 ps
     - slack >= 0
     - +360.9 ps
     - +17.5 ps
     - Worst of the four lanes, ``lane1_valid`` (SS) and ``lane1_data[60]`` (FF)
     - release-8
   * - ``core_clk`` port register skew about the mean
     - 47.05 ps
     - 29.3 ps
     - 23.7 ps
     - ``u_response_port/data_meta[9]`` at both corners, of 504 port registers
     - release-8, sign-off
   * - Mean ``core_clk`` arrival at its registers
     -
     - 260.6 ps
     - 181.3 ps
     -
     - release-8, sign-off

Sign-off keeps only the worst path into each endpoint, so a path from an input port does not show where
another path into the same register is worse. The slack of each port group is therefore measured by
``scripts/port_timing.tcl`` (``make port-timing``), which ``make signoff`` runs beside sign-off on the
same final database. It runs one OpenROAD session for each corner with that corner's libraries, reads
the final database and the flow's extraction (``6_final.spef``) and then ``constraints/func.sdc``, so
that the port budgets take their reference pin from the extracted clock tree. For each group it prints
the worst setup and hold slack with the port and the register at the other end. It fails if a group
matches no port or has no path, or if an input file is missing. The slack rows above come from this
script on release-8's final database, and the mean arrival that it prints equals sign-off's.

Sign-off's worst setup and hold slack of the mesh and transmit outputs, and its worst paths from
``mreq_ready``, ``mrsp_ready`` and the lane inputs, equal the script's at both corners. In functional
mode ``mrsp_ready`` has the least setup margin of any port at SS and the least hold margin at FF. Port
register skew passes at every corner (25.5 ps at TT on ``core_clk``), and the lane clocks' port
registers lie within 19.9 ps of their means.

Transmit block port (west)
--------------------------

The west edge holds ``tx_credit_return[7:0]``, ``tx_retry_request``, ``tx_retry_sequence[7:0]``,
``tx_ack_sequence[7:0]`` and ``tx_link_ready``, from south to north in that order, in the lowest 37 um of
the edge. All of them are outputs from ``core_clk`` registers with the 425 ps budget above, so the
transmit block must sample them on ``core_clk``, balanced like the mesh stop.

A credit pulse lasts one core cycle and stands for one credit, so the transmit block must count every
pulse of every bit. It must carry the credit pulses and the link-ready state to the far side in the
order in which they leave the block, so that no pulse sent after a rise of ``tx_link_ready`` is cleared
with the old counts.

Register port and scan (east)
-----------------------------

The east edge holds, from south to north, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[15:0]``,
``reg_wdata[31:0]``, ``reg_rdata[31:0]``, then ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``, all in the lowest 38 um of the edge.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake, asynchronous to ``core_clk``, so the requester may run on
any clock. Its pins have no setup or hold budget. Every path from an input pin to its first register,
and from the last register to an output pin, is bounded to 600 ps inside the block instead.

The requester must keep these rules:

1. A request, the first after power-up included, starts only while ``reg_ack`` is low.
2. ``reg_write``, ``reg_addr`` and ``reg_wdata`` are set no later than ``reg_req`` rises.
3. All three, and ``reg_req`` high, are held until the requester has seen ``reg_ack`` high.
4. For a read, ``reg_rdata`` is taken only after ``reg_ack`` has been seen high, through the
   requester's own synchronizer. ``reg_rdata`` is loaded one core cycle before ``reg_ack`` rises and
   holds until the next access.
5. ``reg_req`` is then lowered.

Inside the block ``reg_req`` passes a two-flop synchronizer, and address, direction and data are sampled
on the second core edge after the request is first captured, by which time the 600 ps bound has let them
settle. ``reg_ack`` rises two core cycles after that sample, and a write has taken effect in the cycle
before. ``reg_ack`` therefore rises four to five core cycles after ``reg_req`` rises at the pin, and
falls two to three core cycles after ``reg_req`` falls, plus the pin delays.

The handshake holds across a core reset, and the requester keeps to the same rules through it. A
request not yet acknowledged is held off and made after the reset with the pins held for it, and an
answered request keeps ``reg_ack`` high until the block sees ``reg_req`` low and is not made again. At
power-up ``reg_ack`` is unknown until the first ``core_clk`` edge at which the block sees ``reg_req``
low. The cni_rx interface gives each phase under Register port.

Scan
~~~~

Eight chains, each in one clock domain, so no chain needs a lockup latch:

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 12 16 24 12 20 16

   * - Chain
     - Clock
     - Contents
     - Flops
     - ``scan_out[k]`` against ``scan_in[k]``
     - Run
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - One lane's rx flops, in the lane's region
     - 738 each
     - Not inverted
     - release-8
   * - 4 to 7
     - ``core_clk``
     - Core flops in four balanced chains
     - 3,661 each
     - Inverted
     - release-8

Every flop is a scan flop except the twelve reset synchronizer cells and the four lane reset flops (with
an asynchronous set), which stay out of the chains. ``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends
it.

ASAP7's scan flop has only an inverted output, and every link runs from one flop's ``QN`` to the next
flop's ``SI``, so each flop inverts the shifted bit once. A buffer that repair puts on a link keeps the
polarity, and an inverter on a link would add one more inversion. A chain therefore inverts when its
flops and link inverters add up to an odd number, and the polarity can change with any netlist change
that moves a chain's length by one. In release-8 no link holds an inverter (the trace counts exactly as
many inversions as flops on every chain), so the polarity follows the length alone. A bit shifted into
chains 0 to 3 leaves ``scan_out`` unchanged after 738 shifts, one shifted into chains 4 to 7 leaves it
inverted after 3,661 shifts, and the flop at position n of a chain (counted from ``scan_in``, starting
at 1) holds the bit inverted n - 1 times. The lengths, the inversions and the order of the flops were
traced on the final netlist of release-8 (17,596 scan flops, all on a chain) by ``make scan-shift``,
which then shifted 253 bits through every chain at 250 MHz and matched them with these polarities. A
tester must take the polarity of each chain from the trace of the netlist that it tests.

During shift the tester (or the top's test controller) must:

- hold ``scan_en`` and ``scan_mode`` high,
- hold ``core_rst_n`` and every ``rx_rst_nN`` high, because ``scan_mode`` bypasses the reset
  synchronizers and a reset would clear the chains,
- run all five clocks at 250 MHz (4.0 ns). The lane chains shift on ``rx_clk0`` to ``rx_clk3``, so the
  top must replace the PHY's recovered clocks by the test clock in shift.

The chains never cross a clock domain, so the five shift clocks need no phase relation to one another
and may come from one tester clock. Scan inputs and outputs have half a period (2.0 ns) on each side,
counted from the mean arrival of their chain's clock (the lane clock for chains 0 to 3, ``core_clk`` for
the rest and for both enables). The longest chain shifts in about 15 us. ``scan_en`` is also the test
enable of every clock gate, so every gate is open during shift.

The SRAM inputs are not held during shift, so the SRAM contents do not survive it, and the SRAMs have no
test access of their own. In functional mode the top must tie ``scan_en`` and ``scan_mode`` low.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 40

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - SoC mesh PLL
     - 941 ps (1.0625 GHz)
     - 4.0 ns
     - Everything after the elastic buffers, every SRAM, the mesh, transmit and register sides, chains
       4 to 7
   * - ``rx_clk0`` to ``rx_clk3``
     - PHY CDR, one a lane
     - 999.7 ps (1.0 GHz, +300 ppm edge)
     - 4.0 ns
     - The lane's capture register, elastic buffer, write pointer and lane-side synchronizers, chain N

The five clocks are asynchronous to one another. All four lanes recover the one transmitter clock and
share its offset of up to +/-300 ppm, but their phases are independent. Setup uncertainty is 28 ps on
``core_clk`` and 30 ps on each lane clock, hold uncertainty 8 ps.

No clock group separates the clocks in the block's constraints. Each crossing is bounded by
``set_max_delay 600 -ignore_clock_latency`` with its hold check removed, and these bounds carry the Gray
bus limits. A top that times the block flat must keep these exceptions and must not declare the five
clocks as asynchronous clock groups over the block's cells, since that would drop the bounds.

Insertion delay
~~~~~~~~~~~~~~~

Insertion is the latest rising arrival at any register or SRAM clock pin from the block's clock pin, and
skew is the larger of the spreads of the late and of the early arrivals over the domain
(``scripts/targets/clock_tree.tcl``). The
targets are 350 ps of insertion and 80 ps of skew in every domain.

.. list-table:: Clock insertion and skew
   :header-rows: 1
   :widths: 18 14 14 14 14 26

   * - Clock
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
     - Run
   * - ``core_clk``
     - 316.2 ps
     - 68.9 ps
     - 230.6 ps
     - 62.6 ps
     - release-8 (``make targets``)
   * - ``rx_clk0``
     - 159.0 ps
     - 32.7 ps
     - 103.0 ps
     - 21.3 ps
     - release-8 (``make targets``)
   * - ``rx_clk1``
     - 169.2 ps
     - 33.3 ps
     - 109.0 ps
     - 18.8 ps
     - release-8 (``make targets``)
   * - ``rx_clk2``
     - 162.0 ps
     - 33.3 ps
     - 104.3 ps
     - 21.2 ps
     - release-8 (``make targets``)
   * - ``rx_clk3``
     - 157.3 ps
     - 31.9 ps
     - 100.1 ps
     - 20.0 ps
     - release-8 (``make targets``)

Every clock meets both targets at both corners. At SS the latest ``core_clk`` sink is the register
``u_response_queue/g_response.g_entry[115].stored_slot[3]`` and the earliest
``u_data_buffer/g_pair[1].word_low_q[79]``. At FF the latest is the SRAM clock pin
``u_request_queue/u_high/u_macro/rclk`` and the earliest ``u_link_control/flit_body[103]``.

For the mesh stop and the transmit block, the figure to balance against is the mean ``core_clk`` arrival
at its registers (the last row of the port timing table), not the insertion. The hand-off Liberty
models carry the earliest and latest insertion of each clock pin for the top's timing, and the
clock-to-output of each output at the constraints' 10 fF load (rising and falling output, interpolated
in the model's load table):

.. list-table:: Hand-off models
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS (``cni_rx_slow.lib``)
     - FF (``cni_rx_fast.lib``)
     - Run
   * - ``core_clk`` insertion of the rising edge, earliest to latest
     - 205.1 to 279.6 ps
     - 146.3 to 211.4 ps
     - release-8 (``make handoff``)
   * - ``rx_clk0`` to ``rx_clk3`` insertion of the rising edge, earliest to latest
     - 99.4 to 151.0 ps
     - 65.7 to 98.9 ps
     - release-8 (``make handoff``)
   * - Mesh outputs, clock-to-output
     - 358.3 to 540.8 ps
     - 229.8 to 357.5 ps
     - release-8 (``make handoff``)
   * - Transmit port outputs, clock-to-output
     - 394.4 to 549.9 ps
     - 256.5 to 380.7 ps
     - release-8 (``make handoff``)

The 223 mesh outputs that are tied to a constant have no arc. The models' insertion is written without
the OCV derates, so it reads below the insertion in the table above, which carries them. In release-8's
``make handoff`` every model stayed within its limits of flat timing at SS, TT and FF (-14.7 to +0.0 ps
at SS against -20 and +2 ps), the plain constraints of both modes matched ``constraints/func.sdc`` and
``constraints/shift.sdc`` at every port with a largest difference of 0.0005 ps, and its six bad-input
cases failed as required.

Gray buses
----------

The only Gray-coded buses are the four lane write pointers, 5 bits each (pointers count modulo 20 at
``ELASTIC_DEPTH`` = 10), from each lane's ``rx_clkN`` into ``core_clk``. Each runs inside its lane's
placement region, from the write pointer register to the first flop of a two-flop synchronizer, and no
Gray bus crosses the block's boundary. Skew is the spread of the arrivals at the first synchronizer flops
of one bus, taken against each flop's own clock, and delay runs from the launch flop's clock pin to the D
pin (``scripts/targets/gray_bus.tcl``).

The limits are 120 ps of skew and 600 ps of delay for every bus at both corners.

.. list-table:: Gray buses
   :header-rows: 1
   :widths: 26 12 12 12 12 26

   * - Bus (``g_pointer_sync`` of)
     - SS skew
     - SS delay
     - FF skew
     - FF delay
     - Run
   * - ``g_lane[0].u_front_end``
     - 58.7 ps
     - 120.3 ps
     - 27.4 ps
     - 60.0 ps
     - release-8 (``make targets``)
   * - ``g_lane[1].u_front_end``
     - 67.3 ps
     - 111.6 ps
     - 35.8 ps
     - 56.2 ps
     - release-8 (``make targets``)
   * - ``g_lane[2].u_front_end``
     - 68.6 ps
     - 115.9 ps
     - 40.6 ps
     - 58.2 ps
     - release-8 (``make targets``)
   * - ``g_lane[3].u_front_end``
     - 48.2 ps
     - 95.4 ps
     - 27.0 ps
     - 48.5 ps
     - release-8 (``make targets``)

Every bus meets both limits at both corners.

No pointer runs from the core back to a lane. A lane never stalls, and overflow is judged in the core
from the synchronized write pointer, because a returned read pointer would arrive up to three entries
late and stop the link from about two lane cycles of skew. The lane needs nothing from the core but the
flush request, a single level signal through its own synchronizer, so a returned pointer would drive
nothing. The Gray bus script counts the buses and would report a fifth.

Resets
------

Each reset is active low, asserts asynchronously and releases through its own reset synchronizer (two
DFFASRHQNx1 cells) into its domain, whose flops all use a synchronous reset. The one exception is each
lane's reset level, which is set at the assertion of ``rx_rst_nN`` so that the core sees a lane reset
whether or not the lane clock runs. The raw reset pins are bounded to 600 ps to their synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - Effect
     - Ports
   * - ``core_rst_n``
     - Clears the queues, tracker, data buffer state, credits, sequence and registers, and starts a flush
       of every lane buffer. The core leaves reset two core cycles after release, whatever the lanes do.
       A lane stays out of alignment until its own domain acknowledges the flush
     - ``mreq_valid`` and ``mrsp_valid`` low at once. ``tx_credit_return``, ``tx_retry_request`` and
       ``tx_link_ready`` low from the first ``core_clk`` edge. ``reg_ack`` as under Register port. No
       mesh ``ready`` is taken, and a request on ``reg_req`` is held off
   * - ``rx_rst_nN``
     - Lane N stops writing and drops its words. The core drops alignment on every lane, discards any
       partial flit, flushes lane N and asks for a retry of the expected sequence unless one is
       outstanding. Queues, tracker, credits and registers are untouched
     - Lane N's words are not taken

After a core reset ``tx_link_ready`` stays low for at least 512 core cycles (482 ns) and then rises,
since the block is empty and the link enabled. Every credit limit is then returned as credits, one pulse
a cycle per credit type, and the block waits for a replay start with sequence 0.

We checked this on release-8's final netlist with a four-state simulation (``make x-sim``). From the
fifth core cycle of reset to 700 cycles after ``core_rst_n`` rose, all 29 control output bits were known
in every cycle, and ``tx_link_ready`` rose 514 core cycles after the release. The mesh data outputs are
not checked there, and 417 of the 640 were still unknown at the end with their valid low.

The block needs no order between its own resets. Either reset may be asserted and released alone at any
time, including in mid-traffic, and any port access in the first cycle after a reset ends is taken as in
any other cycle. The top must still keep these conditions and this order at power-up and after each
reset:

1. ``scan_en`` and ``scan_mode`` are low before any reset is released, because ``scan_mode`` bypasses the
   synchronizers.
2. ``core_clk`` runs while ``core_rst_n`` is released, and each ``rx_clkN`` runs and is stable (the PHY's
   CDR has locked) before ``rx_rst_nN`` is released. The PHY must hold its lane's reset low while its
   recovered clock is unstable, because the lane's flops and its Gray pointer run on that clock.
3. The transmit block is out of reset and counting ``tx_credit_return`` before ``tx_link_ready`` rises,
   at least 512 core cycles after ``core_rst_n`` is released. A credit pulse that it misses is lost to
   the transmitter until the next link restart. Releasing the transmit block no later than
   ``core_rst_n`` meets this.
4. The mesh stop is out of reset before the link carries traffic, and holds ``mreq_ready`` and
   ``mrsp_ready`` low while it is in reset. Releasing it no later than ``core_rst_n`` meets this.

A lane whose recovered clock has not started yet stays in its flush, which ``LINK_STATUS[6:3]`` shows,
and holds the link out of alignment. Nothing else waits for it.

Power
-----

The top connects to the block's M9 straps, which are the block's supply pins. M8 straps below them run
horizontally, and M6 and M8 are joined through M7 straps in the block's own two thirds of the M7 tracks.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Straps
   * - M9 (vertical)
     - 2 um wide, each rail every 6 um over the core height (y = 2.151 to 125.289 um). VSS at
       x = 2.16 + 6k um and VDD at x = 5.16 + 6k um (left edges, k = 0 to 45), 46 straps of each
   * - M8 (horizontal)
     - 2 um wide, each rail every 6 um across the core. VSS at y = 2.16 + 6k um (k = 0 to 20) and VDD
       at y = 5.16 + 6k um (k = 0 to 19)
   * - M7 (vertical)
     - 0.544 um wide, three VDD and VSS pairs in each 18.576 um period, in the block's two thirds only.
       They join M6 to M8 and are not for the top

These straps are drawn by ``flow/pdn.tcl`` from the outline and do not change with a run. The
positions above were read from the special wires of release-8's final database, and the M9 supply pins
of release-8's LEF abstract are the same 46 straps of each rail.

The static drop was computed with the supply fed at fixed points on the M9 straps
(``signoff/power_sources.toml``, written by ``scripts/bump_sources.tcl``). We assumed a flip-chip bump
array with a bump of each rail every 50 um in x and y, the VDD and VSS arrays offset by 25 um, anchored
at the die's lower-left corner, and a bump pad of 16 um. Each bump feeds every M9 strap of its rail under
its pad. This gives VDD bumps at x = 25, 75, ... 275 um and y = 25, 75, 125 um (18 bumps, 45 points) and
VSS bumps at x = 50, 100, ... 250 um and y = 50, 100 um (10 bumps, 28 points). Release-8's drop was
computed from these 45 and 28 points. The requirements give no bump map, so the top must either feed the
block at these points or have the drop computed again from its own.

.. list-table:: Power and drop
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Value
     - Run
   * - Static drop, VDD
     - 3% of 0.7 V
     - 2.01%, at the request queue's register file
     - release-8, sign-off
   * - Static drop, VSS
     - 3% of 0.7 V
     - 2.87%, at the request queue's register file
     - release-8, sign-off
   * - Power on the sustained workload at TT
     -
     - 123.1 mW
     - release-8, sign-off
   * - Of it in the ten SRAMs
     -
     - 85.3 mW, of which 47.3 mW is their Liberty power and 38 mW the assumption below
     - release-8, sign-off
   * - SRAM power assumed by the requirements
     -
     - 5 mW per ``fakeram_256x128`` and 3 mW per ``fakeregfile_128x64``, 38 mW for the ten
     - requirements
   * - SRAM power counted by sign-off (Liberty power plus the assumption)
     -
     - 8.85 to 8.87 mW per register file, 8.02 to 8.05 mW per bank
     - release-8, sign-off

In release-8 both drops peak at ``u_request_queue/u_high`` (14.1 mV on VDD, 20.1 mV on VSS). The block's
drop is measured from ideal sources at those points, so the drop of the top's grid and bumps adds to it.
The 3% limit must be shared between the block and the top. With 2.87% on VSS the block leaves the top
almost nothing of it. The share has not been set. Sign-off counts each SRAM as the Liberty power of its
stand-in model (3.02 to 3.05 mW a bank, 5.85 to 5.87 mW a register file) plus the requirements'
assumption. Neither is a model of the real macros, so the macro share of the power and the drop near the
north row are estimates.

Routing over the block
----------------------

The top may route over the block only on M7, and only in the 15 reserved stripes, which run the full
height of the die. The block keeps every signal wire and every power shape on M7 out of them, and the LEF
abstract leaves them open while it blocks every other layer in use. M7 is vertical, so mesh links can
cross the block from north to south only, over any of the stripes. Nothing can cross from east to west
above M6, because M8 and M9 carry the supply.

.. list-table:: Reserved M7 stripes
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Value
     - Source
   * - Stripes
     - 15, one about every 18.58 um (the die width over 15, on the track grid), the first at the west
       edge. Each is 6.208 um wide, the first 6.192 um where the die edge cuts it
     - ``flow/floorplan.tcl``
   * - Reserved tracks
     - 97 M7 tracks in each stripe (pitch 64 nm), 1,455 of the 4,354 tracks (33.4%)
     - ``flow/floorplan.tcl``
   * - Block's M7 use
     - 38.86% of the 4,354 tracks carry a signal or power wire of the block, none in the reserved third
     - release-8 (``make targets``)

The stripes lie at the same x positions in every copy placed in R0 and follow from the outline alone.
The edges below are the open M7 gaps of release-8's LEF abstract, and the tracks are the first and last
M7 tracks of its final database inside each gap. None of the block's own M7 shapes in the abstract, and
none of its M7 straps, falls inside a stripe.

.. list-table:: Stripe positions (um from the die's west edge)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Stripe
     - From x
     - To x
     - First track
     - Last track
   * - 0
     - 0.000
     - 6.192
     - 0.016
     - 6.160
   * - 1
     - 18.608
     - 24.816
     - 18.640
     - 24.784
   * - 2
     - 37.168
     - 43.376
     - 37.200
     - 43.344
   * - 3
     - 55.728
     - 61.936
     - 55.760
     - 61.904
   * - 4
     - 74.288
     - 80.496
     - 74.320
     - 80.464
   * - 5
     - 92.848
     - 99.056
     - 92.880
     - 99.024
   * - 6
     - 111.472
     - 117.680
     - 111.504
     - 117.648
   * - 7
     - 130.032
     - 136.240
     - 130.064
     - 136.208
   * - 8
     - 148.592
     - 154.800
     - 148.624
     - 154.768
   * - 9
     - 167.152
     - 173.360
     - 167.184
     - 173.328
   * - 10
     - 185.776
     - 191.984
     - 185.808
     - 191.952
   * - 11
     - 204.336
     - 210.544
     - 204.368
     - 210.512
   * - 12
     - 222.896
     - 229.104
     - 222.928
     - 229.072
   * - 13
     - 241.456
     - 247.664
     - 241.488
     - 247.632
   * - 14
     - 260.080
     - 266.288
     - 260.112
     - 266.256

Estimates and open items
------------------------

Estimates:

- Every timing figure on a path through an SRAM, because the macros have a typical view only. Sign-off
  derates them by 10% on top of the 5% of the cells, and the hand-off models give every corner the same
  SRAM view.
- The SRAM power, which adds the requirements' assumption of 5 and 3 mW a macro to the stand-in models'
  Liberty power.
- The supply points of the drop figure, which rest on an assumed bump array.

Open:

- Release-8's layout was not rebuilt from an empty build folder at ``a027761``.
- ``mrsp_ready`` has only 17.8 ps of setup slack at SS into the block (release-8), the least of any
  port.
- Sign-off's DRC deck ran on 73 of the die's 364 windows, and its equivalence and RTL proofs compare the
  design with ``scan_en`` and ``scan_mode`` low only. The RTL proof proves 17,882 of 17,883
  registers' next states, and the last (``u_link_control.held_good``) rests on 64 random runs of 20,000
  cycles (release-8).
- The share of the 3% drop limit between the block and the top is not set, and no bump map of the SoC
  has been given.
- The hand-off models cover the functional mode only. There is no model of the shift mode, no capture
  mode constraints and no test patterns.
- The block has been checked in R0 only.
- ``func.sdc`` and ``shift.sdc`` source the port budget procedures of the sign-off installation
  (``at_mean_arrival``), so they load only where it is installed.

Sources of the figures
----------------------

Release-8 ran in the build folder ``build/`` at commit ``a027761``. The folder held a routed database
of the same RTL, and the stages up to ``make route-fix`` were up to date and did not run again. ``make
slew-fix`` and ``make final`` then ran the slew mend, the flavour swap, fill and the final stage, and
``make signoff SIGNOFF_ARGS=--record PIN_TABLE_RUN=release-8`` ran sign-off with the project's own
checks beside it and ``make targets`` after it. The figures marked release-8 were read from that folder
as follows. The sign-off report's inputs, the checks of ``make handoff`` and ``sha256sum`` all give the
final database ``6_final.odb`` the SHA-256
``d4a707c22cdf7bf69316b77fce0fcef83792bcfc92f7394dd8d71dc1fa129452``.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Figures
     - Where in these notes
     - Read from
   * - Pin positions, layers and groups
     - Pin order (included)
     - ``doc/pin_order.rst`` and ``build/handoff/cni_rx_pins.csv``, written by ``scripts/pin_table.tcl``
       in ``make handoff``
   * - Port slack of each port group
     - Port timing
     - ``make port-timing`` (``scripts/port_timing.tcl``) on
       ``build/flow/results/asap7/cni_rx/base/6_final.odb`` and ``6_final.spef``. It writes one line
       for each group, corner and check, and the mean ``core_clk`` arrival, to ``port_timing_slow.txt``
       and ``port_timing_fast.txt`` in ``build/flow/reports/asap7/cni_rx/base``, and its logs to
       ``port_timing_slow.log`` and ``port_timing_fast.log`` in ``build/flow/logs/asap7/cni_rx/base``.
       For release-8 it ran inside ``make signoff``, one session a corner on 4 threads
   * - Sign-off's output slack and input bounds
     - Port timing
     - The ``slack`` lines (endpoint, startpoint and slack) of
       ``build/signoff/cni_rx/timing/func/SS/sta.tsv`` and ``FF/sta.tsv``. Sign-off's worst paths are in
       ``setup.rpt`` and ``hold.rpt`` beside them
   * - Port register skew and the mean ``core_clk`` arrival
     - Port timing
     - ``build/signoff/cni_rx/report.json``, check ``clocks``, items ``port_skew`` by mode, corner and
       clock, and the figures ``clock_arrival_core_clk_func_SS_ns`` and
       ``clock_arrival_core_clk_func_FF_ns``
   * - Static drop and power
     - Power and drop
     - ``report.json``, checks ``ir`` and ``power``, and the Liberty power of each SRAM in
       ``build/signoff/cni_rx/power/instances.tsv``, to which sign-off adds ``power.macro_mw`` of
       ``signoff/cni_rx.limits.toml``
   * - Clock insertion and skew of each clock
     - Clock insertion and skew
     - ``build/targets/targets.txt`` (``clock_insertion_ps`` and ``clock_skew_ps`` by clock and corner),
       with the sinks in ``build/targets/logs/asap7/cni_rx/base/clock_tree_slow.log`` and
       ``clock_tree_fast.log``
   * - Insertion and clock-to-output carried by the timing models
     - Insertion delay
     - ``build/handoff/cni_rx_slow.lib`` and ``cni_rx_fast.lib`` (``cell_rise`` of the
       ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, and ``cell_rise`` and
       ``cell_fall`` of each output's ``rising_edge`` arc on ``core_clk``, interpolated at 10 fF), and the
       checks of ``make handoff`` in ``build/own_checks.log``
   * - Gray bus skew and delay
     - Gray buses
     - ``build/targets/targets.txt`` (``gray_skew_ps`` and ``gray_delay_ps`` by bus and corner), each
       bit in ``gray_bus_slow.log`` and ``gray_bus_fast.log`` beside the clock logs
   * - Scan chain lengths and polarity
     - Scan chains
     - ``build/sim/scan_shift/run/trace.log`` (one ``chain`` line each, with its flops and inversions),
       the order of the flops in each chain in ``chains.txt`` beside it, and the shift of each chain with
       its polarity in ``sim.log``. The trace and shift lines are also in ``build/own_checks.log``
   * - Four-state check of the final netlist
     - Resets
     - ``build/sim/x_sim_final/run/sim.log``, run on ``build/sim/netlists/6_final.v`` as written from
       the final database, and its ``X-SIM`` line in ``build/own_checks.log``
   * - Supply straps and M7 stripes
     - Power, Reserved M7 stripes
     - The special wires of ``VDD`` and ``VSS`` on M7 to M9 and the M7 track grid of
       ``build/flow/results/asap7/cni_rx/base/6_final.odb``, read in an OpenROAD session, and the M9
       supply pins and M7 obstructions of ``build/handoff/cni_rx.lef``
   * - M7 use of the block
     - Reserved M7 stripes
     - ``build/targets/targets.txt`` (``m7_block_track_pct``, ``m7_reserved_tracks_with_signal``), with
       the track count in ``m7_tracks.log`` beside the clock logs
   * - Verdict and what sign-off left out
     - Introduction, Estimates and open items
     - ``report.json`` (``verdict``, ``release``, and the notes of the checks ``drc``, ``equiv`` and
       ``rtl``), the ``PASS`` lines and the last line of the sign-off run, and ``build/own_checks.log``

The outline, the pin positions, the supply straps and the M7 stripes are set by the flow scripts and
change only with them.
