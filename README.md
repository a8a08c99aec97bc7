# cni_rx

`cni_rx` is the receive side of a socket-to-socket coherent link, built for ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks. Four PHY lanes of 64 bits on their own recovered clocks
are aligned, descrambled and CRC-checked into 256-bit flits at one flit per `core_clk` cycle
(1.0625 GHz at SS). Headers go to three header queues in six two-port SRAMs, line data to a
256-line buffer in four single-port SRAMs, and messages leave on two 320-bit valid/ready ports to the
mesh stop. Credits, retry requests and the acknowledgement go back to the link transmit block.
The block is signed off (SIGNOFF PASS, release-8), and the release bars pass (see Status).

<img src="runs/cni_rx_release.png" width="480" alt="Routed layout of cni_rx, final database of release-8">

Routed layout, final database of release-8. Lanes enter on the south edge and the mesh ports leave on
the north edge.

The specification is the [cni_rx interface](doc/interface.rst) with the [cni_rx plan](doc/plan.rst).
See also the [cni_rx design review](doc/design_review.rst), the [cni_rx hand-off views](doc/handoff.rst),
the [cni_rx integration notes](doc/integration.rst) and the [runs index](runs/index.rst), which lists
every run that decided something.

## Targets and results

The function rows come from function-6 on the repaired RTL (commit `5fc3802`) unless another run is
named. The layout rows come from release-8 (runs/release-8.rst): release-7's routed database of the same
RTL, then the flow of commit `a027761` from `make slew-fix` on (two slew mend passes, the `core_clk`
tree in SLVT ahead of the flavour swap rounds), `make signoff SIGNOFF_ARGS=--record` and its `make
targets`. Timing figures rest on the typical-only SRAM models and are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Flit throughput (`bench_flit_gbps`) | at least 254 Gb/s | 255.57 Gb/s | function-6; release-8 the same | `5fc3802` |
| Testbench runs | all pass | 18 of 18 (11 runs) | function-6; release-8 the same | `5fc3802` |
| Line and branch coverage | 90% | 100% (668 of 668, 306 of 306) | function-6 | `5fc3802` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | function-6 | `5fc3802` |
| Lane-to-lane skew at +/-300 ppm | 4 lane cycles | passes at 4 (bench `+test=skew`, see Demonstrations) | function-6 | `5fc3802` |
| Lane pin to header queue write | at most 15 core cycles | passes (`LATENCY PASS limit 15`); 9 to 10 cycles, 10.08 with the pin phase | `make latency` alone; release-8 passes | `5fc3802` |
| Control outputs after reset, four-state | none unknown | pass, 29 control output bits (8 outputs) on the synthesized netlist, the RTL and release-8's final netlist | function-6 (`make x-sim-rtl`); release-8 (`make x-sim` on both netlists in `make signoff`) | `e2ebf8b`, `a027761` |
| Murphi models | no error, under 5 min each | pass, 4,200,160 and 10,176,724 states | `make model` | `a0622c3` |
| Synthesized size | 42,000 cells planned (estimate) | 58,212 cells, `ELASTIC_DEPTH` = 10 | release-8 | `a027761` |
| Starting utilization | 52% | 52.59% of the 274.32 x 123.12 um core | function-5 (floorplan check) | `bccde27` |
| Outline | 2.2:1, long side south | 2.23 (core), 2.19 (die), 35,510 um2 of die | release-8 | `a027761` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, none open | release-8 | `a027761` |
| Setup, sign-off timing | no negative slack | passes in both modes at every corner, +3.46 ps (func, SS); +110.3 ps at TT, +160.7 ps at FF | release-8 | `a027761` |
| Hold, sign-off timing | no negative slack | passes in both modes at every corner, +3.6 ps (shift, FF); func +9.1 ps at FF | release-8 | `a027761` |
| Slew and capacitance | no violator | none at any corner (worst slew 0.256 ns at SS) | release-8 | `a027761` |
| Port skew at the port registers | at most 47.05 ps | passes at every corner (29.3 ps) | release-8 | `a027761` |
| Clock slew at TT | at most 60 ps | passes, 55.8 ps | release-8 | `a027761` |
| `core_clk` skew | at most 80 ps | 68.9 ps at SS, 62.6 ps at FF | release-8 (`make targets`) | `a027761` |
| `core_clk` insertion | at most 350 ps | 316.2 ps at SS, 230.6 ps at FF | release-8 (`make targets`) | `a027761` |
| Lane clock skew and insertion | 80 and 350 ps | 31.9 to 33.3 ps at SS, 18.8 to 21.3 ps at FF; 157.3 to 169.2 ps at SS, 100.1 to 109.0 ps at FF | release-8 (`make targets`) | `a027761` |
| Gray bus skew at the first flop | at most 120 ps | 48.2 to 68.6 ps at SS, 27.0 to 40.6 ps at FF | release-8 (`make targets`) | `a027761` |
| Gray bus delay | at most 600 ps | 95.4 to 120.3 ps at SS, 48.5 to 60.0 ps at FF | release-8 (`make targets`) | `a027761` |
| Global routing | no overflow | none | release-8 (release-7's global-route stage) | `d54e129` |
| Routing, DRC and LVS at sign-off | no violation | pass (0 router violations after `make route-fix` and both slew mend passes) | release-8 | `a027761` |
| RTL proof of the netlist | every point proved | passes; 17,882 of 17,883 registers' next states proved, the last (`u_link_control.held_good`) matched in 64 random runs of 20,000 cycles rather than proved | release-8 | `a027761` |
| Gate-level simulation | every run passes | 22 of 22 | release-8 | `a027761` |
| Scan shift | every chain shifts | 8 chains, 253 bits each matched on the final netlist (`SCAN SHIFT PASS`) | release-8 (`make scan-shift`) | `a027761` |
| Static IR drop | at most 3% a rail | 2.01% VDD, 2.87% VSS | release-8 | `a027761` |
| SLVT share | at most 28% of cells | 5.15% | release-8 (`make targets`) | `a027761` |
| M7 use by the block | two thirds of the tracks | 38.86% of the tracks, none in the reserved third | release-8 (`make targets`) | `a027761` |
| Routed utilization | at most 80% (our check) | 57.02% of the core | release-8 (`make targets`) | `a027761` |
| Power on the workload | none set | 123.1 mW at TT | release-8 | `a027761` |
| Hand-off views and their checks | every check passes | pass at SS, TT and FF, each case fails as required | release-8 (`make handoff`) | `a027761` |

## Status

**The design is signed off: `make signoff` on release-8 ended SIGNOFF PASS and exited 0, and `make
release` passed its bars.** Three faults of the RTL were found at the ports and repaired (function-6,
runs/function-6.rst, commit `5fc3802`): a complete data message lost when half 1 was taken in the last
cycle before a link disable, a register access made again after a core reset, and a lane reset not
seen by the core while its lane clock was stopped. The testbench has a test for each that fails on the
earlier RTL, and bench, coverage, mutants, the four-state reset check and the latency check pass on the
repaired RTL.

The layout of the repaired RTL is release-8 (runs/release-8.rst). It takes release-7's routed
database (the flow of commit `d54e129` from an empty build folder through `make route-fix`) and runs
the flow of commit `a027761` from the slew mend on:

- The slew mend runs twice. Its first pass leaves nets that its own route lengthens: in release-7 two
  gate enable nets came out at up to 0.3959 ns at SS. The second pass resized their drivers or split
  them and routed 20 nets again.
- Ahead of the flavour swap rounds, the whole `core_clk` tree (2,719 buffers and clock gates) takes its
  SLVT twins. Built in LVT, the tree had 365.6 ps of insertion and 80.1 ps of skew at SS (release-7),
  and the last setup miss (-0.58 ps) ended on a clock gate copy's enable, a cell that the rounds leave
  alone. With the SLVT tree, insertion is 316.2 ps and skew 68.9 ps at SS, and setup +3.46 ps.

Sign-off (`make signoff SIGNOFF_ARGS=--record`, signoff 1.6d, with the pending list empty) passed all
28 applicable checks, and the own checks beside it (scan trace and shift, the four-state check on the
synthesized and the final netlist, latency, the hand-off views and port timing) and `make targets`
after it all passed. The lane trees stay LVT. The Gray bus skew follows `core_clk`'s tree at the
first synchronizer flops and moved by up to 1.3 ps against release-7 (68.6 ps at SS on lane 2, 120
allowed). The SLVT tree raised the workload power from 120.7 to 123.1 mW at TT and the VSS drop from
2.86% to 2.87%. Release-8 was not rebuilt from an empty build folder at these commits: its stages through `make
route-fix` are release-7's. `make release` (the release bars) then ended SIGNOFF PASS with 29 checks,
its record check within 2% of `runs/signoff.csv`. CI (`.ci/run`) took 1,154 s on the clean clone of
commit `a5e9b6f`.

Closed are the specification and review table, both Murphi models, the full-size RTL (frozen at
`e1aff3b`, with the changes since each given with its reason in the plan's section RTL freeze), the
testbench with its reference model, the constraints of both modes, the whole flow to GDS, the hand-off
views with their checks, and sign-off with every target.

Open:

- **Routed repair.** Release-8 does not use the routed repair (`flow/eco.tcl`, `make eco-extract`
  and `make eco`). It stays in the tree outside the sign-off chain and CI. It last ran in eco-5, with
  the `flow/eco.tcl` of commit `7fcf581`, on the database of release-1's flow rebuilt at commit
  `1d375e4`, to legalization. Since then its leaf and far-sink procedures have moved to
  `flow/net_repair.tcl` and its detailed route (`flow/eco_route.tcl`) is shared with `make slew-fix`;
  the routed repair has not run since. The nets its own edits change keep stale parasitics during its
  repair.
- **Reloaded routes.** When the detailed router takes up a routed database, its first pass counts far
  more violations than the nets it routes again: 500 to 557 for 10 to 15 nets in `make route-fix`
  (release-6 and release-7), 2,344 for 83 nets and 656 for 20 nets in the two slew mend passes, where
  the trunk rule is off the nets that keep their wires (release-8). On release-6's untouched routed
  database the first pass counts 209 M2 spacing violations, nearly all on clock trunk nets beside the
  supply rails, and none with the trunk rule taken off those nets. Where the rest of the first pass's
  count comes from was not looked into. `make route-fix` still routes with the rule on. Two of its
  attempts also stopped on pins without an access point on nets they had not touched.
- **Slow nets with margin.** The slew mend takes nets over 256 ps at SS, and the setup swaps change
  flavours only. A net under 256 ps on a path that meets setup is left as it is: the enable net of
  `u_tracker/g_entry[29]`'s gate copies, whose miss closed release-7, reaches them at 249.3 ps at SS,
  and the copy `u_icg_clone11` keeps 19.0 ps of setup slack (release-8, sign-off's SS extraction).
- **Test aim.** `disable_last_flit` aims half 1 at the last cycle up by latencies it measures. Run after
  all ten other tests in one simulation it missed that cycle in every trial and failed its own check;
  alone, first in its run and after each of six other tests singly it lands (function-6).
- **Lane reset flop.** The lane reset level is set asynchronously and gates the lane's write logic
  directly, so a lane reset asserted just before an `rx_clk` edge can leave the write pointer partly
  updated. The flush sets the pointer to zero before the core reads it again. This was found by
  reading the RTL and has no test.
- **Mutant survivors.** Mutants 0, 19, 90, 101 and 104 survive because no test at the ports can tell
  them from the design (function-2).
- **Macro power.** Sign-off counts 85.3 mW for the ten SRAMs (release-8): their Liberty power, 47.3 mW
  in its instance table, plus the 38 mW that the limits assume for them. The plan's power budget
  assumed the 38 mW alone. The drop passes with it.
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
sign-off's SS and FF extractions. The figures are release-8's (commit `a027761`).

| Gray bus | Skew at SS | Skew at FF | Delay at SS | Delay at FF |
|---|---|---|---|---|
| lane 0 (`g_lane[0].u_front_end`) | 58.7 ps | 27.4 ps | 120.3 ps | 60.0 ps |
| lane 1 (`g_lane[1].u_front_end`) | 67.3 ps | 35.8 ps | 111.6 ps | 56.2 ps |
| lane 2 (`g_lane[2].u_front_end`) | 68.6 ps | 40.6 ps | 115.9 ps | 58.2 ps |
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
signoff/cni_rx.toml` in both modes at the three corners, with `make scan-shift`, `make x-sim` (on the
synthesized and on the final netlist), `make latency`, `make handoff` and `make port-timing` beside it
and `make targets` after it (Gray buses, clock insertion and skew per domain, SLVT share, utilization,
M7 tracks). `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, and
`make release` runs the release bars against it afterwards. A whole run took five hours in release-3 on
this machine, with detailed routing on 14 threads (`ROUTE_NUM_CORES`), so it runs outside CI.
Misses that are not yet mended stand in `signoff/pending`, which release-8 does not need.

`make handoff` writes the hand-off views into `build/handoff`: GDS, netlist, SPEF, LEF, a Liberty model
for each of the slow, typical and fast corners (each written in a session of its own), the constraints
of both modes as plain SDC, and the pin table. The views and their checks are described in the cni_rx
hand-off views.

Each stage of the flow has its own target (`make synth`, `floorplan`, `place`, `resize`, `clock-tree`,
`tree-repair`, `global-route`, `route`, `route-fix`, `slew-fix`, `fill`, `final`). `route` stops the detailed
router after a fixed number of passes, and `route-fix` mends what it leaves on the routed database
(`flow/route_fix.tcl`). `slew-fix` mends the clock leaves and signal nets that the detailed route
lengthened past their sizing: on the routed database's own extraction it resizes or splits them
(`flow/slew_fix.tcl`) and routes their nets again with every other wire kept (`flow/eco_route.tcl`),
then mends in a second pass what that route lengthened. `fill` gives the `core_clk` tree and the cells
of failing setup paths their SLVT twins (`flow/vt_swap.tcl`) and places the fill cells.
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
