# cni_rx

`cni_rx` is the receive side of a socket-to-socket coherent link, built for ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks. Four PHY lanes of 64 bits on their own recovered clocks
are aligned, descrambled and CRC-checked into 256-bit flits at one flit per `core_clk` cycle
(1.0625 GHz at SS). Headers go to three header queues in six two-port SRAMs, line data to a
256-line buffer in four single-port SRAMs, and messages leave on two 320-bit valid/ready ports to the
mesh stop. Credits, retry requests and the acknowledgement go back to the link transmit block.
The block is not signed off (see Status).

<img src="runs/cni_rx_release.png" width="480" alt="Routed layout of cni_rx, final database of release-1">

Routed layout, final database of release-1. Lanes enter on the south edge and the mesh ports leave on
the north edge.

The specification is the [cni_rx interface](doc/interface.rst) with the [cni_rx plan](doc/plan.rst).
See also the [cni_rx design review](doc/design_review.rst), the [cni_rx hand-off views](doc/handoff.rst),
the [cni_rx integration notes](doc/integration.rst) and the [runs index](runs/index.rst), which lists every run that decided something.

## Targets and results

Two states of the design are reported side by side. Run signoff-4 is the last whole sign-off run, on the
routed database of route-7 and the RTL before function-5. The function rows (function-5, and two checks
run alone on commit `8aadd75`) are on the current RTL of commit `c94f3c7`. The rows marked *partial*
come from newer flow runs on that RTL, which have reached global routing only. Timing figures rest on
the typical-only SRAM models and are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Flit throughput (`bench_flit_gbps`) | at least 254 Gb/s | 255.57 Gb/s | function-5 | `bccde27` |
| Testbench runs | all pass | 17 of 17 | function-5 | `bccde27` |
| Line and branch coverage | 90% | 100% (657 lines, 300 branches) | function-5 | `bccde27` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | function-5 | `bccde27` |
| Lane-to-lane skew at +/-300 ppm | 4 lane cycles | passes at 4 (see Demonstrations) | function-5, `+test=skew` alone | `bccde27`, `8aadd75` |
| Lane pin to header queue write | at most 15 core cycles | 9 to 10 cycles, 10.08 with the pin phase | `make latency` | `8aadd75` |
| Control outputs after reset, four-state | none unknown | 28 of 28 known | function-5 (`make x-sim`) | `bccde27` |
| Murphi models | no error, under 5 min each | pass, 4,200,160 and 10,176,724 states | `make model` | `a0622c3` |
| Synthesized size | 42,000 cells planned (estimate) | 57,742 cells, 16,313.9 um2, `ELASTIC_DEPTH` = 10 | function-5 | `bccde27` |
| Starting utilization | 52% | 52.59% of the 274.32 x 123.12 um core | function-5 | `bccde27` |
| Outline | 2.2:1, long side south | 2.23 (core), 2.19 (die) | function-5 (floorplan check) | `bccde27` |
| M7 reservation | a third of the tracks | 33.3% blocked at floorplan | function-5 (floorplan check) | `bccde27` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 24 checks pass, rtl, slack, clocks and electrical open | signoff-4 | `2a1927e` |
| Setup, sign-off timing | no negative slack | func -59.7 ps at SS (5 endpoints), +43.3 at TT, +101.0 at FF; shift +239.7 at SS | signoff-4 | `2a1927e` |
| Setup at SS on the global routes | no negative slack | -17.1 ps, TNS -23.7 ps after the repair | route-8 A, *partial* | `b1bf8b5` |
| Hold, sign-off timing | no negative slack | -24.8 ps at FF (53 endpoints); shift -21.2 ps at SS | signoff-4 | `2a1927e` |
| Hold on the global routes | no negative slack | -4.2 ps at FF after the repair; shift +29.1 ps at SS, +2.0 ps at FF | route-8 A, *partial* | `b1bf8b5` |
| Slew and capacitance at SS | no violator | 452 slew and 25 capacitance violators | signoff-4 | `2a1927e` |
| Slew and capacitance at SS on the global routes | no violator | 6 slew and 0 capacitance violators after the repair | route-8 A, *partial* | `b1bf8b5` |
| Port skew at the port registers | at most 47.05 ps | 58.5 ps on 5 of 505 (response port payload) | signoff-4 | `2a1927e` |
| Clock slew at TT | at most 60 ps | 250.0 ps on 29 pins (response port payload) | signoff-4 | `2a1927e` |
| `core_clk` skew | at most 80 ps | 122.7 ps at SS, 101.3 ps at FF | signoff-4 (`make targets`) | `2a1927e` |
| `core_clk` insertion | at most 350 ps | 439.3 ps at SS, 291.5 ps at FF | signoff-4 (`make targets`) | `2a1927e` |
| `core_clk` skew and insertion on the global routes | 80 and 350 ps | 91.1 and 404.5 ps at SS, 75.0 and 277.0 ps at FF | cts-6 trial h, *partial* | `d2361cd` |
| Lane clock skew and insertion | 80 and 350 ps | 14.9 to 38.7 ps and 197.1 to 210.1 ps at SS | signoff-4 (`make targets`) | `2a1927e` |
| Gray bus skew at the first flop | at most 120 ps | 46.8 to 108.5 ps at SS, 24.2 to 72.3 ps at FF | signoff-4 (`make targets`) | `2a1927e` |
| Gray bus delay | at most 600 ps | 94.2 to 139.8 ps at SS, 48.3 to 70.7 ps at FF | signoff-4 (`make targets`) | `2a1927e` |
| Global routing | no overflow | none | route-8 A and B, *partial* | `b1bf8b5` |
| Routing, DRC and LVS at sign-off | no violation | 0 router violations, 0 DRC markers on 73 windows, LVS 7 of 7 | signoff-4 | `2a1927e` |
| RTL proof of the netlist | every point proved | all but 10 compare points; 9 cycle-0 differences at `reg_rdata[31:23]` | signoff-4 | `2a1927e` |
| Gate-level simulation | every run passes | 20 of 20 (synthesized and final netlists) | signoff-4 | `2a1927e` |
| Scan shift | every chain shifts | 8 chains on the routed netlist | signoff-4 (`make scan-shift`) | `2a1927e` |
| Static IR drop | at most 3% a rail | 1.99% VDD, 2.84% VSS | signoff-4 | `2a1927e` |
| SLVT share | at most 28% of cells | 1.10% | signoff-4 (`make targets`) | `2a1927e` |
| M7 use by the block | two thirds of the tracks | 41.96% of the tracks, none in the reserved third | signoff-4 (`make targets`) | `2a1927e` |
| Routed utilization | at most 80% (our check) | 56.67% of the core | signoff-4 (`make targets`) | `2a1927e` |
| Power on the workload | none set | 117.9 mW at TT, 85.3 mW of it in the macros | signoff-4 | `2a1927e` |

## Status

**The design is not signed off, and release 1.0 has not been cut.** The whole run release-1 (commit
`dd15571`, from an empty build folder) ended `SIGNOFF FAIL` only because the RTL proof's pending row
no longer covered a miss (now removed), with these checks open (runs/release-1.rst):

| Open item | Best figure (release-1) | Cause |
|---|---|---|
| Setup, func SS | -0.5 ps on 2 of 37,226 endpoints | `mrsp_ready` to `u_response_port/data_payload[85]` |
| Slew at SS | 84 pins, worst 0.433 ns (0.32 allowed) | response queue nets, no routed repair |
| Clock slew at TT | 145.6 ps on 413 pins (60 allowed) | wide leaves over response queue entries |
| Port skew at SS | 52.0 ps at `u_port_reset/u_second` (47.05 allowed) | one port register on a late leaf |
| `core_clk` insertion and skew | 387.7 and 100.4 ps at SS, skew 82.4 ps at FF (350 and 80) | X-tree stages and delay buffers; three trunk forms tried |

Hold passes in both modes at every corner, and routing, DRC, LVS, IR drop, power, bench, coverage,
mutants, gate simulation, scan shift, X simulation, latency, the hand-off views with their checks and
every other target pass. The release bars (`make release`) have not been run on this record. The
table below still gives the figures of signoff-4 and earlier runs where release-1 has not replaced them.
CI (`.ci/run`) took 14.5 minutes on a clean clone of commit `0fe62af`.

Closed are the specification and review table, both Murphi models, the full-size RTL (frozen at
`e1aff3b`, with four changes since, each with its reason in the plan's section RTL freeze), the
testbench with its reference model, the constraints of both modes, the whole flow to GDS from an empty
build folder, and a whole sign-off run with routing, DRC, LVS, the drop and the gate-level simulation
passing. The hand-off views and our own checks (scan shift, X simulation, latency, Gray buses, clock
tree, SLVT, utilization, M7 tracks, the fill stage's wire checks, the DEF split) pass, and each check
fails on its own cases.

Open:

- **Setup at SS.** Run signoff-4 missed by 59.7 ps at `mrsp_data[175]` (a weak inverter on the wire over
  the data SRAMs) and at four gate copy enables driven by `mrsp_ready`. The RTL of function-5 keeps
  `mrsp_ready` off every clock gate enable, and the output drivers are now sized on the global routes.
  The best figure is -17.1 ps in route-8 A, with every mesh output met. Moving the mesh output registers to their pins made
  this RTL worse (route-8 B), so that move is switched off.
- **Hold.** Run signoff-4 missed by 24.8 ps at FF on the response port's payload and by 21.2 ps in shift
  mode behind `reg_req`. Both are now repaired on the global routes. The best figure is -4.2 ps at
  FF in route-8 A, with shift hold met.
- **Slew and capacitance.** Run signoff-4 had 452 slew and 25 capacitance misses at SS, from hold buffers on
  long nets, scan links across macros, the mesh outputs and placement buffers sized before routing
  (place-4). They are now repaired on the global routes and no scan link crosses a macro. The best figure
  is 6 slew and no capacitance violators in route-8 A.
- **Port skew and clock slew.** Run signoff-4 measured 58.5 ps of port skew on five response port registers
  and 250 ps of clock slew at TT on 29 of their clock pins. Both sit under the response port clock gate
  that function-5 removed.
- **`core_clk` skew and insertion at SS.** Run signoff-4 read 122.7 and 439.3 ps. Three trunk forms have
  been tried (our trunk over the tree builder in cts-5, quarters by count and an X-tree in cts-6). The best
  figure is 91.1 and 404.5 ps at SS on the global routes (cts-6 trial h), and at FF that tree meets both
  targets (75.0 and 277.0 ps).
  The spread left comes from a few wide leaves and the two clock pins of each two-port SRAM, and the
  insertion from the stages of the X-tree.
- **RTL proof.** The nine cycle-0 differences at `reg_rdata[31:23]` came from flops without reset, which
  function-5 replaced by constants. The proof runs again with the next whole run.
- **Routed repair.** `make eco` made sign-off's setup and hold worse in eco-4 (-111.3 ps at SS, -55.5 ps
  at FF at a request queue SRAM whose clock net it had split), so it stays outside the sign-off chain.
  It now leaves SRAM clock nets alone and routes only the nets it touched. Its detailed route takes about
  as long as a whole one, and once stopped on DRT-1231, which the stage answers by routing again.
- **Mutant survivors.** Mutants 0, 19, 90, 101 and 104 survive because no test at the ports can tell
  them from the design (function-2).
- **CI time.** `.ci/run` took 34 minutes on a clean clone, above the 20-minute aim, because synthesis and
  timing-driven global placement take about 25 minutes.
- **Macro power.** Sign-off counts 85.3 mW for the ten SRAMs, where the plan's power budget assumed
  38 mW. The drop passes with it.

## Demonstrations

### Lane offset, phase and skew

The testbench's `+test=skew` (task `test_skew` in `tb/cni_rx_tb.sv`) runs all four lanes on one lane
period, 0.9997 ns (+300 ppm) and then 1.0003 ns (-300 ppm), against `core_clk` at 0.941 ns. Each lane
has its own phase within the lane cycle and its own skew in whole lane cycles, so two lanes are four
cycles apart in each half:

| Half | Lane period | Phases, lanes 0 to 3 | Skew in lane cycles, lanes 0 to 3 |
|---|---|---|---|
| first | 0.9997 ns | 0.02, 0.98, 0.55, 0.30 | 0, 4, 2, 1 |
| second | 1.0003 ns | 0.97, 0.40, 0.65, 0.03 | 4, 1, 3, 0 |

Between the halves every lane reset is asserted and released, and the link aligns again. Each half then
sends 5,000 flits with retries forbidden. The testbench checks every beat at the mesh ports against its
reference model and, at the end, that every message was delivered. After each half no error bit may be
set, and after the first `LINK_STATUS` must show the link aligned and up. The test passed in function-5
(commit `bccde27`). The lines below come from the same test run alone with `+verbose` on commit
`8aadd75`, whose RTL and testbench are those of function-5 (Verilator 5.046):

```
5560.9 ns traffic at +300 ppm with four cycles of skew: 5000 flits in 5013.5 ns, 0 idle for credits, 0 for the window
7587.8 ns recovery at -300 ppm: 1500 flits in 1996.3 ns, 0 idle for credits, 352 for the window
12614.6 ns traffic at -300 ppm with four cycles of skew: 5000 flits in 5017.3 ns, 0 idle for credits, 0 for the window
transmitter: new 11601 counted 11742 idle 912 window-blocked 352 credit-blocked 0 replays 3 corrupted 0
receiver: messages 7767 beats 11601 retries 2 link rises 1 discarded 0
BENCH PASS
```

Retries make the test fail during both 5,000-flit phases, so the two counted fall in the start-up or
the recovery.

### Gray bus skew and delay

The four lane write pointers are the only Gray buses (plan, section Clocks and crossings). Skew is the
spread of the arrivals at the first synchronizer flop of one bus, taken against the clock at each flop.
Delay runs from the launch flop's clock pin to the first flop's D pin. `make targets` measures both on
sign-off's SS and FF extractions. The figures below are signoff-4's, commit `2a1927e`. Its record keeps
the range over the four buses and not each bus's own line, so each cell gives the upper end of that
range, which every bus meets.

| Gray bus | Skew at SS | Skew at FF | Delay at SS | Delay at FF |
|---|---|---|---|---|
| `g_lane[0].u_front_end/g_pointer_sync` | at most 108.5 ps | at most 72.3 ps | at most 139.8 ps | at most 70.7 ps |
| `g_lane[1].u_front_end/g_pointer_sync` | at most 108.5 ps | at most 72.3 ps | at most 139.8 ps | at most 70.7 ps |
| `g_lane[2].u_front_end/g_pointer_sync` | at most 108.5 ps | at most 72.3 ps | at most 139.8 ps | at most 70.7 ps |
| `g_lane[3].u_front_end/g_pointer_sync` | at most 108.5 ps | at most 72.3 ps | at most 139.8 ps | at most 70.7 ps |
| Limit | 120 ps | 120 ps | 600 ps | 600 ps |

The ranges over the four buses are 46.8 to 108.5 ps of skew at SS, 24.2 to 72.3 ps at FF, 94.2 to
139.8 ps of delay at SS and 48.3 to 70.7 ps at FF. The signoff-3 record, on the same database, gives
54.9 ps as the largest delay at FF, and the larger figure is shown here. On route-3 (targets-1, commit
`7aaa485`) lane 0 read 91.3 ps of skew and 168.9 ps of delay at SS.

## Building and testing

The test command is `make ci`, which `.ci/run` calls once it has checked the tools. It runs two jobs
side by side. `make function` runs `signoff run signoff/cni_rx.toml --only
lock,design,bench,coverage,mutants`, and `make ci-place` runs the flow through global placement with the
constraint and floorplan checks and `signoff run --early` on the placed database. Then `make
check-cases` shows that each check fails on its bad inputs in `tests/cases/`, and `make x-sim` and
`make latency` run with their failing cases.

`make signoff` builds everything from a clean checkout to GDS (`make final`) and runs `signoff run
signoff/cni_rx.toml` in both modes at the three corners, with `make scan-shift`, `make x-sim`, `make
latency` and `make handoff` beside it and `make targets` after it (Gray buses, clock insertion and skew
per domain, SLVT share, utilization, M7 tracks). `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. It
takes about five hours on this machine, with detailed routing on 14 threads (`ROUTE_NUM_CORES`), so it
runs outside CI. Its misses stand in `signoff/pending`.

`make handoff` writes the hand-off views into `build/handoff`: GDS, netlist, SPEF, LEF, a Liberty model
for each of the slow, typical and fast corners (each written in a session of its own) and the SDC of
both modes. Pin sides are given in the cni_rx interface, and the order along each side is set by
`flow/pins.tcl`.

Each stage of the flow has its own target (`make synth`, `floorplan`, `place`, `resize`, `clock-tree`,
`tree-repair`, `global-route`, `route`, `fill`, `final`). `make eco-extract` and `make eco` run the
routed repair outside the sign-off chain, `make model` runs the Murphi models outside CI, and `make
layout-image-final` draws the final layout. Two scripts run by hand: `scripts/gds_points.py` checks
that the GDS's flat metal covers given points, and `scripts/ir_study` holds the static drop estimate
that sized the supply grid (ir-1).

## Tools

- `signoff`, the installed command that is the project's sign-off. Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), and OpenROAD.
- Yosys with `read_slang`.
- Verilator and Icarus Verilog 13.
- Python 3 and GNU make.
- rumur (Debian's package) for `make model`.
