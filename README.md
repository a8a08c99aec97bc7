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
the [cni_rx integration notes](doc/integration.rst) and the [runs index](runs/index.rst), which lists
every run that decided something.

## Targets and results

The layout rows come from release-1, the last whole run that reached sign-off (`make signoff` from an
empty build folder at commit `dd15571`, sign-off with `--record` on the same build), and its `make
targets`. The function rows come from function-5 and two checks run alone on commit `8aadd75`, on the
RTL that release-1 builds. Timing figures rest on the typical-only SRAM models and are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Flit throughput (`bench_flit_gbps`) | at least 254 Gb/s | 255.57 Gb/s | function-5, release-1 | `bccde27`, `dd15571` |
| Testbench runs | all pass | 17 of 17 | release-1 | `dd15571` |
| Line and branch coverage | 90% | 100% | release-1 | `dd15571` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | release-1 | `dd15571` |
| Lane-to-lane skew at +/-300 ppm | 4 lane cycles | passes at 4 (see Demonstrations) | function-5, `+test=skew` alone | `bccde27`, `8aadd75` |
| Lane pin to header queue write | at most 15 core cycles | 9 to 10 cycles, 10.08 with the pin phase; passes in release-1 | `make latency` alone, release-1 | `8aadd75`, `dd15571` |
| Control outputs after reset, four-state | none unknown | pass | release-1 (`make x-sim`) | `dd15571` |
| Murphi models | no error, under 5 min each | pass, 4,200,160 and 10,176,724 states | `make model` | `a0622c3` |
| Synthesized size | 42,000 cells planned (estimate) | 57,732 cells, `ELASTIC_DEPTH` = 10 | release-1 | `dd15571` |
| Starting utilization | 52% | 52.59% of the 274.32 x 123.12 um core | function-5 (floorplan check) | `bccde27` |
| Outline | 2.2:1, long side south | 2.23 (core), 2.19 (die), 35,509.9 um2 of die | function-5 (floorplan check), release-1 | `bccde27`, `dd15571` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass, `rtl` failed on a stale pending row (since removed), slack, clocks and electrical open | release-1 | `dd15571` |
| Setup, sign-off timing | no negative slack | func -0.5 ps at SS on 2 of 37,226 endpoints; shift passes | release-1 | `dd15571` |
| Hold, sign-off timing | no negative slack | passes in both modes at every corner, +7.1 ps at FF | release-1 | `dd15571` |
| Slew and capacitance | no violator | 84 slew violators at SS (worst 0.433 ns), 81 at TT, 89 at FF; no capacitance violator | release-1 | `dd15571` |
| Port skew at the port registers | at most 47.05 ps | 52.0 ps at SS and 48.3 ps at TT on 1 of 504; FF passes | release-1 | `dd15571` |
| Clock slew at TT | at most 60 ps | 145.6 ps on 413 of 17,611 clock pins (response queue) | release-1 | `dd15571` |
| `core_clk` skew | at most 80 ps | 100.4 ps at SS, 82.4 ps at FF | release-1 (`make targets`) | `dd15571` |
| `core_clk` insertion | at most 350 ps | 387.7 ps at SS, 265.0 ps at FF | release-1 (`make targets`) | `dd15571` |
| Lane clock skew and insertion | 80 and 350 ps | 19.1 to 33.8 ps; 147.2 to 165.2 ps at SS, 97.5 to 107.6 ps at FF | release-1 (`make targets`) | `dd15571` |
| Gray bus skew at the first flop | at most 120 ps | 47.8 to 74.2 ps at SS, 25.3 to 40.0 ps at FF | release-1 (`make targets`) | `dd15571` |
| Gray bus delay | at most 600 ps | 98.0 to 148.4 ps at SS, 49.3 to 74.1 ps at FF | release-1 (`make targets`) | `dd15571` |
| Global routing | no overflow | none | release-1 | `dd15571` |
| Routing, DRC and LVS at sign-off | no violation | pass (0 router violations) | release-1 | `dd15571` |
| RTL proof of the netlist | every point proved | every output, register, clock, reset and macro input proved | release-1 | `dd15571` |
| Gate-level simulation | every run passes | 20 of 20 | release-1 | `dd15571` |
| Scan shift | every chain shifts | 8 chains of 253 bits on the final netlist | release-1 (`make scan-shift`) | `dd15571` |
| Static IR drop | at most 3% a rail | 2.00% VDD, 2.85% VSS | release-1 | `dd15571` |
| SLVT share | at most 28% of cells | 0.70% | release-1 (`make targets`) | `dd15571` |
| M7 use by the block | two thirds of the tracks | 39.92% of the tracks, none in the reserved third | release-1 (`make targets`) | `dd15571` |
| Routed utilization | at most 80% (our check) | 55.59% of the core | release-1 (`make targets`) | `dd15571` |
| Power on the workload | none set | 117.1 mW at TT | release-1 | `dd15571` |
| Hand-off views and their checks | every check passes | pass at SS, TT and FF, each case fails as required | release-1 (`make handoff`) | `dd15571` |

## Status

**The design is not signed off, and release 1.0 has not been cut.** The last whole run to reach
sign-off is release-1 (runs/release-1.rst). Its sign-off ended `SIGNOFF FAIL` only because the RTL
proof's pending row no longer covered a miss (the row has since been removed), with slack, clocks and
electrical open. `make release` has not been run, since the release bars allow nothing open. The run
after it, release-2 (commit `7fcf581`, runs/release-2.rst), carries the clock tree change below and was
still in detailed routing when this state was landed, so none of its figures stand in the table.

| Open item | Best figure (release-1) | Cause | Done since |
|---|---|---|---|
| Setup, func SS | -0.5 ps on 2 of 37,226 endpoints | `mrsp_ready` to `u_response_port/data_payload[85]` | routed repair step (eco-5), not yet routed |
| Slew at SS | 84 pins, worst 0.433 ns (0.32 allowed) | one 128-sink net in the response queue (`net6492`, a BUFx10 placement buffer) and one 21-sink tracker net, which global-route repair passed with its 20% margin (eco-5) | cause found; a fanout limit before the tree is the fix, not yet run |
| Clock slew at TT | 145.6 ps on 413 pins (60 allowed) | response queue gate copies over ten registers 38 by 28 um apart | gate copies over at most 24 um, leaves sized by their registers' slew (cts-7: 498 to 232 clock pins over 75 ps at SS on the global routes); release-2 |
| Port skew at SS | 52.0 ps at `u_port_reset/u_second` (47.05 allowed) | a delay buffer ahead of its branch and a BUFx4f leaf | 21.7 ps on cts-7's global routes; routed repair moves such a register to a leaf near the mean (eco-5) |
| `core_clk` insertion and skew | 387.7 and 100.4 ps at SS, skew 82.4 ps at FF (350 and 80) | X-tree stages and delay buffers ahead of early branches | listed miss after three trunk forms (cts-5, cts-6); cts-7 read 319.0 to 400.3 ps at SS on the global routes |

Hold passes in both modes at every corner in release-1, and routing, DRC, LVS, IR drop, power, bench,
coverage, mutants, gate simulation, scan shift, X simulation, latency, the hand-off views with their
checks and every other target pass. The integration notes give release-1's figures, and the hand-off
notes those of their trial runs. CI (`.ci/run`) took 17.5 minutes (1,051 s) on a clean clone of the last landed state.

Closed are the specification and review table, both Murphi models, the full-size RTL (frozen at
`e1aff3b`, with the changes since each given with its reason in the plan's section RTL freeze), the
testbench with its reference model, the constraints of both modes, the whole flow to GDS from an empty
build folder, the hand-off views with their checks, and a whole sign-off run with routing, DRC, LVS,
the drop, the RTL proof and the gate-level simulation passing.

Also open:

- **Routed repair.** `make eco` stays outside the sign-off chain, since its detailed route passes over
  the whole die (2 h in eco-4). eco-5 ran its new steps (leaf resizing and splitting at the same depth,
  port register leaf trim and move) to legalization on release-1's database; no route or sign-off ran
  on it. The nets its own edits change keep stale parasitics during its repair.
- **Mutant survivors.** Mutants 0, 19, 90, 101 and 104 survive because no test at the ports can tell
  them from the design (function-2).
- **Macro power.** Sign-off counted 85.3 mW for the ten SRAMs in signoff-4, where the plan's power
  budget assumed 38 mW. The drop passes with it.
- **`split_write_queue`.** Two register map flops have no reset (design review, closure row 11). The
  reset X simulation passes.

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
sign-off's SS and FF extractions. The figures are release-1 (commit `dd15571`)'s.

| Gray bus | Skew at SS | Skew at FF | Delay at SS | Delay at FF |
|---|---|---|---|---|
| lane 0 (`g_lane[0].u_front_end`) | 74.2 ps | 40.0 ps | 148.4 ps | 74.1 ps |
| lane 1 (`g_lane[1].u_front_end`) | 53.1 ps | 25.3 ps | 106.9 ps | 54.5 ps |
| lane 2 (`g_lane[2].u_front_end`) | 73.3 ps | 40.0 ps | 103.5 ps | 52.2 ps |
| lane 3 (`g_lane[3].u_front_end`) | 47.8 ps | 25.8 ps | 98.0 ps | 49.3 ps |
| Limit | 120 ps | 120 ps | 600 ps | 600 ps |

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
per domain, SLVT share, utilization, M7 tracks). `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, and
`make release` runs the release bars against it afterwards. A whole run takes three to four hours on
this machine, with detailed routing on 14 threads (`ROUTE_NUM_CORES`), so it runs outside CI.
Its misses stand in `signoff/pending`.

`make handoff` writes the hand-off views into `build/handoff`: GDS, netlist, SPEF, LEF, a Liberty model
for each of the slow, typical and fast corners (each written in a session of its own), the constraints
of both modes as plain SDC, and the pin table. The views and their checks are described in the cni_rx
hand-off views.

Each stage of the flow has its own target (`make synth`, `floorplan`, `place`, `resize`, `clock-tree`,
`tree-repair`, `global-route`, `route`, `fill`, `final`). `make eco-extract` and `make eco` run the
routed repair outside the sign-off chain, after which `make final` runs again on its database. `make
model` runs the Murphi models outside CI, and `make layout-image-final` draws the final layout. Two
scripts run by hand: `scripts/gds_points.py` checks that the GDS's flat metal covers given points, and
`scripts/ir_study` holds the static drop estimate that sized the supply grid (ir-1).

## Tools

- `signoff`, the installed command that is the project's sign-off. Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), and OpenROAD.
- Yosys with `read_slang`.
- Verilator and Icarus Verilog 13.
- Python 3 and GNU make.
- rumur (Debian's package) for `make model`.
