# cni_rx

`cni_rx` is the receive side of a socket-to-socket coherent link, built for ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks. Four PHY lanes of 64 bits on their own recovered clocks
are aligned, descrambled and CRC-checked into 256-bit flits at one flit per `core_clk` cycle
(1.0625 GHz at SS). Headers go to three header queues in six two-port SRAMs, line data to a
256-line buffer in four single-port SRAMs, and messages leave on two 320-bit valid/ready ports to the
mesh stop. Credits, retry requests and the acknowledgement go back to the link transmit block.
The block is not signed off (see Status).

<img src="runs/cni_rx_release.png" width="480" alt="Routed layout of cni_rx, final database of release-4">

Routed layout, final database of release-4. Lanes enter on the south edge and the mesh ports leave on
the north edge.

The specification is the [cni_rx interface](doc/interface.rst) with the [cni_rx plan](doc/plan.rst).
See also the [cni_rx design review](doc/design_review.rst), the [cni_rx hand-off views](doc/handoff.rst),
the [cni_rx integration notes](doc/integration.rst) and the [runs index](runs/index.rst), which lists
every run that decided something.

## Targets and results

The function rows come from function-6 on the repaired RTL (commit `5fc3802`) unless another run is
named. The layout rows come from release-4, the latest whole run (`make global-route` and `make signoff
SIGNOFF_ARGS=--record` at commit `382221e`, on release-4's build folder with synthesis to global
placement up to date by their stamps), and its `make targets`, on the RTL before the repairs. Timing
figures rest on the typical-only SRAM models and are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Flit throughput (`bench_flit_gbps`) | at least 254 Gb/s | 255.57 Gb/s | function-6 | `5fc3802` |
| Testbench runs | all pass | 18 of 18 (11 runs) | function-6 | `5fc3802` |
| Line and branch coverage | 90% | 100% (668 of 668, 306 of 306) | function-6 | `5fc3802` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | function-6 | `5fc3802` |
| Lane-to-lane skew at +/-300 ppm | 4 lane cycles | passes at 4 (bench `+test=skew`, see Demonstrations) | function-6 | `5fc3802` |
| Lane pin to header queue write | at most 15 core cycles | passes (`LATENCY PASS limit 15`); 9 to 10 cycles, 10.08 with the pin phase | `make latency` alone | `5fc3802` |
| Control outputs after reset, four-state | none unknown | pass, 29 control output bits (8 outputs) on the synthesized netlist and on the RTL | function-6 (`make x-sim`, `make x-sim-rtl`) | `e2ebf8b` |
| Murphi models | no error, under 5 min each | pass, 4,200,160 and 10,176,724 states | `make model` | `a0622c3` |
| Synthesized size | 42,000 cells planned (estimate) | 57,732 cells, `ELASTIC_DEPTH` = 10 | release-4 | `382221e` |
| Starting utilization | 52% | 52.59% of the 274.32 x 123.12 um core | function-5 (floorplan check) | `bccde27` |
| Outline | 2.2:1, long side south | 2.23 (core), 2.19 (die), 35,509.9 um2 of die | release-4 | `382221e` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; slack and clocks fail only on their stale pending rows (every item passes), electrical open | release-4 | `382221e` |
| Setup, sign-off timing | no negative slack | passes in both modes at every corner, func +0.1 ps at SS | release-4 | `382221e` |
| Hold, sign-off timing | no negative slack | passes in both modes at every corner, +3.2 ps | release-4 | `382221e` |
| Slew and capacitance | no violator | 12 slew violators at SS (worst 0.406 ns), 8 at TT, 6 at FF, all on two response queue nets; no capacitance violator | release-4 | `382221e` |
| Port skew at the port registers | at most 47.05 ps | passes at every corner (35.7 ps) | release-4 | `382221e` |
| Clock slew at TT | at most 60 ps | passes, 58.5 ps | release-4 | `382221e` |
| `core_clk` skew | at most 80 ps | 82.0 ps at SS, 67.4 ps at FF | release-4 (`make targets`) | `382221e` |
| `core_clk` insertion | at most 350 ps | 363.6 ps at SS, 244.7 ps at FF | release-4 (`make targets`) | `382221e` |
| Lane clock skew and insertion | 80 and 350 ps | 20.2 to 32.9 ps; 145.8 to 159.2 ps at SS, 99.5 to 107.2 ps at FF | release-4 (`make targets`) | `382221e` |
| Gray bus skew at the first flop | at most 120 ps | 55.3 to 79.8 ps at SS, 31.2 to 47.2 ps at FF | release-4 (`make targets`) | `382221e` |
| Gray bus delay | at most 600 ps | 98.8 to 144.3 ps at SS, 49.8 to 75.0 ps at FF | release-4 (`make targets`) | `382221e` |
| Global routing | no overflow | none | release-4 | `382221e` |
| Routing, DRC and LVS at sign-off | no violation | pass (0 router violations) | release-4 | `382221e` |
| RTL proof of the netlist | every point proved | passes; 1 of 17,617 registers' next states rests on 64 random runs of 20,000 cycles rather than a proof (in release-3 `u_link_control.held_good`) | release-4 | `382221e` |
| Gate-level simulation | every run passes | 20 of 20 | release-4 | `382221e` |
| Scan shift | every chain shifts | 8 chains of 253 bits on the final netlist | release-4 (`make scan-shift`) | `382221e` |
| Static IR drop | at most 3% a rail | 2.00% VDD, 2.86% VSS | release-4 | `382221e` |
| SLVT share | at most 28% of cells | 0.91% | release-4 (`make targets`) | `382221e` |
| M7 use by the block | two thirds of the tracks | 41.50% of the tracks, none in the reserved third | release-4 (`make targets`) | `382221e` |
| Routed utilization | at most 80% (our check) | 56.90% of the core | release-4 (`make targets`) | `382221e` |
| Power on the workload | none set | 120.6 mW at TT (85.3 mW of it the SRAMs) | release-4 | `382221e` |
| Hand-off views and their checks | every check passes | pass at SS, TT and FF, each case fails as required | release-4 (`make handoff`) | `382221e` |

## Status

**The design is not signed off, and release 1.0 has not been cut.** Three faults of the RTL were found at
the ports and repaired (function-6, runs/function-6.rst, commit `5fc3802`): a complete data message lost
when half 1 was taken in the last cycle before a link disable, a register access made again after a
core reset, and a lane reset not seen by the core while its lane clock was stopped. The testbench has a
test for each that fails on the earlier RTL, and bench, coverage, mutants, the four-state reset check
and the latency check pass on the repaired RTL. The four-state reset check had judged only 28 of its
29 control bits, leaving `mreq_valid` out (function-6); it now checks all 29.

The layout of the repaired RTL is release-6 (runs/release-6.rst), built from an empty build folder with
the flow of commit `a87de8c`. Its global routes after their repair read setup -9.4 ps, hold +5.4 ps and 9 slew violators at SS on two
response queue nets, with no overflow. Its detailed route came down to one M2 short by its iteration 21
and was stopped in iteration 53 with the short left, so the flavour swap, the final stage, sign-off and
`make targets` have not run on it.

The latest whole sign-off run is release-4 (runs/release-4.rst, commit `382221e`), on the RTL before
the repairs. Every timing item of sign-off passed there in both modes at SS, TT and FF (setup +0.1 ps,
hold +3.2 ps), with the electrical check and `core_clk`'s insertion and skew at SS open. The layout rows
of the table above are release-4's and are not true of the repaired RTL until release-6 is signed off.
Release-5 (runs/release-5.rst), the earlier RTL with the slow-net split, stopped in detailed routing.

| Open item | Best figure | Cause | Next step |
|---|---|---|---|
| Layout and sign-off of the repaired RTL | release-6 to detailed routing, one M2 short left (see above) | the run from an empty build folder needs about five hours with sign-off, and the router's last iterations did not remove the short | run release-6's detailed route again from its global-route database (its stamps hold), remove the short by a scripted repair on the routed database if it stays, then `make signoff SIGNOFF_ARGS=--record`, then `make targets`, `make handoff`, `make port-timing` and `make release` |
| Slew at SS, TT and FF | 12 pins at SS, worst 0.406 ns (0.32 allowed), 8 at TT, 6 at FF (release-4, sign-off); 9 pins on two nets at SS on release-6's global routes, worst 544.7 ps | response queue nets that the repairs leave under the bound are moved onto longer paths by the next incremental route through the queue's hot spot near (118, 25) um, where four gcells are one track over (design review, closure row 17) | a repair bound below the limit for the queue's nets, or less cell density in the hot spot, judged at the global route; release-6's sign-off gives the routed figure |
| `core_clk` insertion and skew at SS | 363.6 and 82.0 ps (350 and 80); FF passes (release-4) | X-tree stages and delay buffers ahead of early branches | listed miss after three trunk forms (cts-5, cts-6); a two-level X-tree read 18.8 ps later at the tree step (release-4) |

Closed since release-3: setup (the fanout trees of `flow/fanout_trees.tcl` replaced the nine-buffer
chain to the tracker's match, design review closure row 16) and clock slew (larger leaves, sized again
on the global routes, row 13). On release-4, hold, port skew, routing, DRC, LVS, IR drop, power, gate
simulation, scan shift, the hand-off views with their checks and every other layout target pass. The integration notes give release-3's figures, except the pin order, which is
release-4's (the same rows). CI (`.ci/run`) took 1,975 s on a clean clone of commit `4e29062`.

Closed are the specification and review table, both Murphi models, the full-size RTL (frozen at
`e1aff3b`, with the changes since each given with its reason in the plan's section RTL freeze), the
testbench with its reference model, the constraints of both modes, the whole flow to GDS from an empty
build folder, the hand-off views with their checks, and whole sign-off runs with routing, DRC, LVS,
the drop, the RTL proof and the gate-level simulation passing.

Also open:

- **Routed repair.** Release-6 does not use the routed repair. Its scripts (`flow/eco.tcl`,
  `flow/eco_route.tcl`, `flow/no_access_retry.sh` (then `flow/eco_route.sh`), `make eco-extract` and `make eco`) stay in the tree outside
  the sign-off chain and CI. They last ran in eco-5, with the `flow/eco.tcl` of commit `7fcf581`, on the
  database of release-1's flow rebuilt at commit `1d375e4`, to legalization (leaf resizing and splitting
  at the same depth, port register leaf trim and move). No route or sign-off ran on it. The nets its own
  edits change keep stale parasitics during its repair.
- **Test aim.** `disable_last_flit` aims half 1 at the last cycle up by latencies it measures. Run after
  all ten other tests in one simulation it missed that cycle in every trial and failed its own check;
  alone, first in its run and after each of six other tests singly it lands (function-6).
- **Lane reset flop.** The lane reset level is set asynchronously and gates the lane's write logic
  directly, so a lane reset asserted just before an `rx_clk` edge can leave the write pointer partly
  updated. The flush sets the pointer to zero before the core reads it again. This was found by
  reading the RTL and has no test.
- **Integration notes.** Their port timing, scan chain and power tables are release-3's. The four lane reset
  flops of the repaired RTL are no longer scan flops, so the chain lengths are to be traced again on
  release-6's final netlist (`make scan-shift`).
- **Mutant survivors.** Mutants 0, 19, 90, 101 and 104 survive because no test at the ports can tell
  them from the design (function-2).
- **Macro power.** Sign-off counts 85.3 mW for the ten SRAMs, where the plan's power budget assumed
  38 mW. The drop passes with it.
- **Repeated helpers.** The split's pin position, centre and halving procedures in
  `flow/grt_repair.tcl` repeat those of `flow/eco.tcl`. One shared file for both is open; it changes
  the global-route stage's stamp.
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
sign-off's SS and FF extractions. The figures are release-3 (commit `e1d7299`)'s.

| Gray bus | Skew at SS | Skew at FF | Delay at SS | Delay at FF |
|---|---|---|---|---|
| lane 0 (`g_lane[0].u_front_end`) | 72.9 ps | 41.8 ps | 146.0 ps | 73.8 ps |
| lane 1 (`g_lane[1].u_front_end`) | 59.8 ps | 34.0 ps | 107.1 ps | 54.6 ps |
| lane 2 (`g_lane[2].u_front_end`) | 50.8 ps | 27.1 ps | 102.9 ps | 51.8 ps |
| lane 3 (`g_lane[3].u_front_end`) | 47.1 ps | 26.0 ps | 97.9 ps | 49.4 ps |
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
`tree-repair`, `global-route`, `route`, `route-fix`, `fill`, `final`). `route` stops the detailed
router after a fixed number of passes, and `route-fix` mends what it leaves on the routed database
(`flow/route_fix.tcl`). `make eco-extract` and `make eco` run the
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
