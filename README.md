# cni_rx

`cni_rx` is the receive side of a socket-to-socket coherent link, built for ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks. Four PHY lanes of 64 bits on their own recovered clocks
are aligned, descrambled and CRC-checked into 256-bit flits at one flit per `core_clk` cycle
(1.0625 GHz at SS). Headers go to three header queues in six two-port SRAMs, line data to a
256-line buffer in four single-port SRAMs, and messages leave on two 320-bit valid/ready ports to the
mesh stop. Credits, retry requests and the acknowledgement go back to the link transmit block.
The block is not signed off (see Status).

<img src="runs/cni_rx_release.png" width="480" alt="Routed layout of cni_rx, final database of release-7">

Routed layout, final database of release-7. Lanes enter on the south edge and the mesh ports leave on
the north edge.

The specification is the [cni_rx interface](doc/interface.rst) with the [cni_rx plan](doc/plan.rst).
See also the [cni_rx design review](doc/design_review.rst), the [cni_rx hand-off views](doc/handoff.rst),
the [cni_rx integration notes](doc/integration.rst) and the [runs index](runs/index.rst), which lists
every run that decided something.

## Targets and results

The function rows come from function-6 on the repaired RTL (commit `5fc3802`) unless another run is
named. The layout rows come from release-7, the layout of the repaired RTL with the slew mend (the
flow of commit `d54e129` from an empty build folder through `make slew-fix`, then the flavour swap, the
final stage and `make signoff SIGNOFF_ARGS=--record` at commit `3fa168b`; runs/release-7.rst), and its
`make targets`. Timing figures rest on the
typical-only SRAM models and are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Flit throughput (`bench_flit_gbps`) | at least 254 Gb/s | 255.57 Gb/s | function-6; release-7 the same | `5fc3802` |
| Testbench runs | all pass | 18 of 18 (11 runs) | function-6; release-7 the same | `5fc3802` |
| Line and branch coverage | 90% | 100% (668 of 668, 306 of 306) | function-6 | `5fc3802` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | function-6 | `5fc3802` |
| Lane-to-lane skew at +/-300 ppm | 4 lane cycles | passes at 4 (bench `+test=skew`, see Demonstrations) | function-6 | `5fc3802` |
| Lane pin to header queue write | at most 15 core cycles | passes (`LATENCY PASS limit 15`); 9 to 10 cycles, 10.08 with the pin phase | `make latency` alone; release-7 passes | `5fc3802` |
| Control outputs after reset, four-state | none unknown | pass, 29 control output bits (8 outputs) on the synthesized netlist, the RTL and release-6's final netlist | function-6 (`make x-sim`, `make x-sim-rtl`); release-6 (`make x-sim XSIM_NETLIST=build/sim/netlists/6_final.v`) | `e2ebf8b`, `7d62286` |
| Murphi models | no error, under 5 min each | pass, 4,200,160 and 10,176,724 states | `make model` | `a0622c3` |
| Synthesized size | 42,000 cells planned (estimate) | 58,212 cells, `ELASTIC_DEPTH` = 10 | release-7 | `3fa168b` |
| Starting utilization | 52% | 52.59% of the 274.32 x 123.12 um core | function-5 (floorplan check) | `bccde27` |
| Outline | 2.2:1, long side south | 2.23 (core), 2.19 (die), 35,510 um2 of die | release-7 | `3fa168b` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; slack (setup at SS, -0.58 ps) and electrical (slew at SS) open, both on the pending list | release-7 | `3fa168b` |
| Setup, sign-off timing | no negative slack | -0.58 ps at SS in func on 1 of 38,056 endpoints (a clock gate copy's enable); passes at TT and FF and in shift | release-7 | `3fa168b` |
| Hold, sign-off timing | no negative slack | passes in both modes at every corner, +3.8 ps (shift, FF); func +5.6 ps at FF | release-7 | `3fa168b` |
| Slew and capacitance | no violator | 7 slew violators at SS (worst 0.3959 ns) on the enable net of one response queue entry's gate copies, none at TT or FF; no capacitance violator | release-7 | `3fa168b` |
| Port skew at the port registers | at most 47.05 ps | passes at every corner (33.8 ps) | release-7 | `3fa168b` |
| Clock slew at TT | at most 60 ps | passes, 58.0 ps (release-6: 181.25 ps) | release-7 | `3fa168b` |
| `core_clk` skew | at most 80 ps | 80.1 ps at SS, 63.3 ps at FF | release-7 (`make targets`) | `3fa168b` |
| `core_clk` insertion | at most 350 ps | 365.6 ps at SS, 243.0 ps at FF | release-7 (`make targets`) | `3fa168b` |
| Lane clock skew and insertion | 80 and 350 ps | 31.9 to 33.3 ps at SS, 18.8 to 21.3 ps at FF; 157.3 to 169.5 ps at SS, 100.1 to 109.1 ps at FF | release-7 (`make targets`) | `3fa168b` |
| Gray bus skew at the first flop | at most 120 ps | 48.2 to 68.3 ps at SS, 27.0 to 39.9 ps at FF | release-7 (`make targets`) | `3fa168b` |
| Gray bus delay | at most 600 ps | 95.4 to 120.3 ps at SS, 48.5 to 60.0 ps at FF | release-7 (`make targets`) | `3fa168b` |
| Global routing | no overflow | none | release-7 (the same global-route stage as release-6) | `d54e129` |
| Routing, DRC and LVS at sign-off | no violation | pass (0 router violations after `make route-fix` and `make slew-fix`) | release-7 | `3fa168b` |
| RTL proof of the netlist | every point proved | passes; 1 of 55,766 compare points rests on 20,000 random cycles rather than a proof (`u_link_control.held_good`) | release-7 | `3fa168b` |
| Gate-level simulation | every run passes | 22 of 22 | release-7 | `3fa168b` |
| Scan shift | every chain shifts | 8 chains, 253 bits each matched on the final netlist (`SCAN SHIFT PASS`) | release-7 (`make scan-shift`) | `3fa168b` |
| Static IR drop | at most 3% a rail | 2.01% VDD, 2.86% VSS | release-7 | `3fa168b` |
| SLVT share | at most 28% of cells | 1.31% | release-7 (`make targets`) | `3fa168b` |
| M7 use by the block | two thirds of the tracks | 38.86% of the tracks, none in the reserved third | release-7 (`make targets`) | `3fa168b` |
| Routed utilization | at most 80% (our check) | 57.01% of the core | release-7 (`make targets`) | `3fa168b` |
| Power on the workload | none set | 120.7 mW at TT | release-7 | `3fa168b` |
| Hand-off views and their checks | every check passes | pass at SS, TT and FF, each case fails as required | release-7 (`make handoff`) | `3fa168b` |

## Status

**The design is not signed off, and release 1.0 has not been cut.** Three faults of the RTL were found at
the ports and repaired (function-6, runs/function-6.rst, commit `5fc3802`): a complete data message lost
when half 1 was taken in the last cycle before a link disable, a register access made again after a
core reset, and a lane reset not seen by the core while its lane clock was stopped. The testbench has a
test for each that fails on the earlier RTL, and bench, coverage, mutants, the four-state reset check
and the latency check pass on the repaired RTL. The four-state reset check had judged only 28 of its
29 control bits, leaving `mreq_valid` out (function-6); it now checks all 29.

The layout of the repaired RTL is release-7 (runs/release-7.rst): the flow from an empty build folder
with `make slew-fix` between `make route-fix` and the fill, and the flavour swap of commit `3fa168b`.
Its sign-off (`make signoff SIGNOFF_ARGS=--record`, signoff 1.6d) ended SIGNOFF OPEN: 26 checks pass,
among them hold in both modes at every corner, the clocks check (clock slew 58.0 ps at TT, port skew),
routing, DRC, LVS, the drop, the RTL proof, gate-level simulation and power, and every failing item is
on the pending list. Setup misses by 0.58 ps at SS in func on one endpoint, and the electrical check is
open on 7 slew pins at SS. The slew mend took the clock slew at TT from release-6's 181.25 ps to 58.0
ps and `core_clk`'s skew at SS from 137.4 to 80.1 ps. `make signoff` still exits non-zero, since `make
targets` fails on `core_clk`'s insertion (365.6 ps at SS) and skew (80.1 ps at SS).

The flow of commit `d54e129` built the same layout up to the flavour swap, whose eight rounds left it at
-1.26 ps at SS (sign-off -0.001264 ns on 2 endpoints, run again in release-7). The swap of `3fa168b`
aims at 2 ps of slack, takes five paths to each endpoint a round, lets the endpoint's register take its
SLVT twin, and goes on until no cell can change; it stops at -0.58 ps on the one path where every cell
but the clock gate at its end is already SLVT.

| Open item | Best figure | Cause | Next step |
|---|---|---|---|
| Setup at SS | Release-7: -0.58 ps in func on 1 of 38,056 endpoints, `u_link_control/flit_kind[0]` to the enable of `u_tracker/g_entry[29].u_gate/u_icg_clone11` (release-6: +1.4 ps, without the slew mend) | every cell on the path but the gate is SLVT; its last net (`load_slew9893`, a BUFx5 to 14 gate copies) reaches the gate at 248 ps of slew after 76 ps of wire, where the gate's setup time is 61 ps | a larger driver or a split of that one net on the routed database. Resizing the drivers of all 22 slow nets on failing paths in the slew mend made it worse (-9.32 ps on the flow's extraction, release-7) and was not kept |
| `core_clk` insertion and skew | Release-7: insertion 365.6 ps at SS (350), skew 80.1 ps at SS (80), 243.0 and 63.3 ps at FF (pass). Release-4: 363.6 and 82.0 ps at SS | the latest register, `u_response_queue/g_response.g_entry[115].stored_slot[3]`; the tree's stages and the delay buffers ahead of early branches | not read further |
| Slew at SS | Release-7: 7 pins at SS, worst 0.3959 ns (0.32 allowed), none at TT or FF. Release-6: 13 at SS, 4 at TT | the enable net of `u_response_queue/g_response.g_entry[87]`'s gate copies, one of which the slew mend resized (ICGx3 to ICGx6p67DC) and whose nets it routed again; how the routed net came to 0.3959 ns was not read | not read further |

The pending rows hold these misses. CI (`.ci/run`) took 1,216 s on the clean clone of commit `d54e129`.
The integration notes, the port timing and the x-sim of the final netlist are still release-6's; their
figures were not read again from release-7.

Closed are the specification and review table, both Murphi models, the full-size RTL (frozen at
`e1aff3b`, with the changes since each given with its reason in the plan's section RTL freeze), the
testbench with its reference model, the constraints of both modes, the whole flow to GDS from an empty
build folder, the hand-off views with their checks, and whole sign-off runs with routing, DRC, LVS,
the drop, the RTL proof and the gate-level simulation passing.

Also open:

- **Routed repair.** Release-7 does not use the routed repair (`flow/eco.tcl`, `make eco-extract`
  and `make eco`). It stays in the tree outside the sign-off chain and CI. It last ran in eco-5, with
  the `flow/eco.tcl` of commit `7fcf581`, on the database of release-1's flow rebuilt at commit
  `1d375e4`, to legalization. Since then its leaf and far-sink procedures have moved to
  `flow/net_repair.tcl` and its detailed route (`flow/eco_route.tcl`) is shared with `make slew-fix`;
  the routed repair has not run since. The nets its own edits change keep stale parasitics during its
  repair.
- **Reloaded routes.** When the detailed router takes up a routed database, its first pass counts far
  more violations than the nets it routes again: 500 to 557 for 10 to 15 nets in `make route-fix`
  (release-6 and release-7), and 2,677 for 83 nets in eco-6, which took 1 h 32 min over 33 passes. On
  release-6's untouched routed database the first pass counts 209 M2 spacing violations, nearly all on
  clock trunk nets beside the supply rails, and none with the trunk rule taken off those nets. With the
  rule off the nets that keep their wires, the slew mend's route of the same 83 nets counted 2,344 in its
  first pass and ended clean after 13 passes in 16 min (release-7). Where the rest of the first pass's
  count comes from was not looked into. `make route-fix` still routes with the rule on. Two of its
  attempts also stopped on pins without an access point on nets they had not touched.
- **Test aim.** `disable_last_flit` aims half 1 at the last cycle up by latencies it measures. Run after
  all ten other tests in one simulation it missed that cycle in every trial and failed its own check;
  alone, first in its run and after each of six other tests singly it lands (function-6).
- **Lane reset flop.** The lane reset level is set asynchronously and gates the lane's write logic
  directly, so a lane reset asserted just before an `rx_clk` edge can leave the write pointer partly
  updated. The flush sets the pointer to zero before the core reads it again. This was found by
  reading the RTL and has no test.
- **Mutant survivors.** Mutants 0, 19, 90, 101 and 104 survive because no test at the ports can tell
  them from the design (function-2).
- **Macro power.** Release-6's sign-off counted 85.3 mW for the ten SRAMs (not read again in release-7), where the plan's power budget assumed
  38 mW. The drop passes with it.
- **Repeated helpers.** The split's pin position, centre and halving procedures in
  `flow/grt_repair.tcl` repeat those of `flow/net_repair.tcl`. Sharing them changes the global-route
  stage's stamp and reruns every stage after it, so it waits for the next whole run.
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
set, and after the first `LINK_STATUS` must show the link aligned and up. The test passed in release-3's
bench (17 of 17, commit `e1d7299`) and in function-5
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
sign-off's SS and FF extractions. The figures are release-7's (commit `3fa168b`).

| Gray bus | Skew at SS | Skew at FF | Delay at SS | Delay at FF |
|---|---|---|---|---|
| lane 0 (`g_lane[0].u_front_end`) | 58.7 ps | 27.4 ps | 120.3 ps | 60.0 ps |
| lane 1 (`g_lane[1].u_front_end`) | 68.3 ps | 36.2 ps | 111.6 ps | 56.2 ps |
| lane 2 (`g_lane[2].u_front_end`) | 67.3 ps | 39.9 ps | 115.9 ps | 58.2 ps |
| lane 3 (`g_lane[3].u_front_end`) | 48.2 ps | 27.0 ps | 95.4 ps | 48.5 ps |
| Limit | 120 ps | 120 ps | 600 ps | 600 ps |

## Building and testing

The test command is `make ci`, which `.ci/run` calls once it has checked the tools. It runs two jobs
side by side. `make function` runs `signoff run signoff/cni_rx.toml --only
lock,design,bench,coverage,mutants`, and `make ci-place` runs the flow through global placement with the
constraint and floorplan checks and `signoff run --early` on the placed database. Then `make
check-cases` shows that each check fails on its bad inputs in `tests/cases/`, and `make x-sim` (on the
synthesized netlist), `make x-sim-rtl` (on the RTL) and `make latency` run with their failing cases.

`make signoff` builds everything from a clean checkout to GDS (`make final`) and runs `signoff run
signoff/cni_rx.toml` in both modes at the three corners, with `make scan-shift`, `make x-sim`, `make
latency` and `make handoff` beside it and `make targets` after it (Gray buses, clock insertion and skew
per domain, SLVT share, utilization, M7 tracks). `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, and
`make release` runs the release bars against it afterwards. A whole run took five hours in release-3 on
this machine, with detailed routing on 14 threads (`ROUTE_NUM_CORES`), so it runs outside CI.
Its misses stand in `signoff/pending`.

`make handoff` writes the hand-off views into `build/handoff`: GDS, netlist, SPEF, LEF, a Liberty model
for each of the slow, typical and fast corners (each written in a session of its own), the constraints
of both modes as plain SDC, and the pin table. The views and their checks are described in the cni_rx
hand-off views.

Each stage of the flow has its own target (`make synth`, `floorplan`, `place`, `resize`, `clock-tree`,
`tree-repair`, `global-route`, `route`, `route-fix`, `slew-fix`, `fill`, `final`). `route` stops the detailed
router after a fixed number of passes, and `route-fix` mends what it leaves on the routed database
(`flow/route_fix.tcl`). `slew-fix` mends the clock leaves and signal nets that the detailed route
lengthened past their sizing: on the routed database's own extraction it resizes or splits them
(`flow/slew_fix.tcl`) and routes their nets again with every other wire kept (`flow/eco_route.tcl`).
`make eco-extract` and `make eco` run the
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
