# cni_rx

`cni_rx` is the receive side of a socket-to-socket coherent link, built for ASAP7 with
OpenROAD-flow-scripts and our own Tcl hooks. Four PHY lanes of 64 bits on their own recovered clocks
are aligned, descrambled and CRC-checked into 256-bit flits at one flit per `core_clk` cycle
(1.0625 GHz at SS). Headers go to three header queues in six two-port SRAMs, line data to a
256-line buffer in four single-port SRAMs, and messages leave on two 320-bit valid/ready ports to the
mesh stop. Credits, retry requests and the acknowledgement go back to the link transmit block.

The specification is in [doc/interface.rst](doc/interface.rst) (ports, registers, outcomes) and
[doc/plan.rst](doc/plan.rst) (sizes, margins, clocking, floorplan). The design review table is
[doc/design_review.rst](doc/design_review.rst), and every run that decided something is in
[runs/](runs/index.rst).

**The design is not signed off.** Run route-3 takes the frozen RTL through global and detailed
routing with no overflow and no DRC violation left by the router, to GDS. The first `signoff run` on
it (signoff-1) was stopped by the end of the session: lock, placement, grid, size, design, structure,
crossings, equivalence, LVS, parasitics and corners pass. Timing misses setup by 213 ps at SS (the data
buffer's SRAM inputs) and hold by 115 ps, and 435 pins break the slew limit. The function checks pass
on the frozen RTL (run function-3).

![Routed layout, run route-3](runs/cni_rx_routed.png)

## Targets and results

Figures come from the runs named beside them, all on the RTL of commit `e1aff3b` unless the run says
otherwise. Timing figures rest on the typical-only SRAM models and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Flit throughput (`bench_flit_gbps`) | at least 254 Gb/s | 255.57 Gb/s | function-3, test=workload |
| Bench runs | all pass | 10 of 10 runs, 17 of 17 items | function-3 |
| Coverage | 90% of lines and branches | 100% (632 lines, 291 branches) | function-3 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30, 17 of 20 | function-3 |
| Lane skew tolerated | 4 lane cycles at +/-300 ppm | passes at exactly 4, worst phases | bench test=skew |
| Lane pin to header queue write | at most 15 core cycles | 9 to 10 cycles measured (11.1 derived) | `make latency` |
| Four-state X after reset | no control output unknown | 28 control bits known in 723 cycles | `make x-sim`, synthesized netlist |
| Scan shift | every chain shifts | 8 chains pass (placed netlist of commit `bffed31`) | `make scan-shift` |
| Setup after the tree, `core_clk` at SS | no negative slack | -81.3 ps, TNS -7.4 ns | cts-4 |
| Setup on the global routes, SS | no negative slack | -257.0 ps, TNS -52.3 ns | route-3 |
| Hold after the tree, both corners | no negative slack | -106.2 ps | cts-4 |
| Hold on the global routes, both corners | no negative slack | -111.4 ps | route-3 |
| Clock skew per domain | at most 80 ps | `core_clk` 270 ps, lanes 121 ps at SS | cts-1 |
| Clock insertion | at most 350 ps | `core_clk` 462 ps, lanes 210 ps at SS | cts-1 |
| Gray bus skew at the first flop | at most 120 ps | 48.8 to 59.8 ps at SS (placed, ideal clocks) | `make targets-gray`, placed database of commit `bffed31` |
| Gray bus delay | at most 600 ps | 112.9 to 152.5 ps at SS (placed) | as above |
| SLVT share | at most 28% | 0.00% (placed) | `make targets-slvt` |
| Utilization at floorplan | 52% | 52.0%, core 274.32 x 123.12 um | floorplan of cts-3 |
| Outline | 2.2:1, long side south | 2.23 (core), 2.19 (die) | floorplan check |
| M7 reservation | one third of the tracks | 33.3% blocked at floorplan | floorplan check |
| Global routing | no overflow | none after 13 iterations | route-3 |
| Detailed routing | no violation | none after 12 passes; `check_antennas` clean | route-3 |
| Setup after routing, sign-off timing | no negative slack | func SS -213.2 ps (693 endpoints), func FF +153.1, shift SS +337.7 | signoff-1 |
| Hold after routing, sign-off timing | no negative slack | -114.7 ps at SS, -108.0 ps at FF | signoff-1 |
| Sign-off checks reported | all pass | lock, placement, grid, size, design, structure, crossings, equiv, lvs, parasitics, corners pass; slack and electrical fail; the rest not reached | signoff-1 |
| Static IR drop | at most 3% a rail | sign-off figure not reached; the flow's own model read 7.49% (VDD) | route-3 |
| Murphi models | no error, under 5 minutes each | both pass (4.2 M and 10.2 M states) | `make model` |
| Synthesized size | planned 42,000 (estimate) | 56,572 cells with `ELASTIC_DEPTH` = 10 | RTL freeze |

## RTL freeze

The RTL is frozen at commit `e1aff3b`. Synthesis at SS gives 56,572 cells and 16,138.0 um2, macros
included. At 52% utilization the core is 274.32 x 123.12 um and the die 278.64 x 127.44 um (2.19:1, long
side south). From here on an RTL change needs a reason from a report, a review or a failing test, named in
its commit.

## What is closed and what is open

Closed: the specification and review table, both Murphi models, the RTL of every unit at full size
(frozen), the testbench with its reference model, coverage in CI, the constraints of both modes, the
floorplan, power grid, scan swap and stitching, placement within 5% of the period, global and detailed routing with no overflow or router violation (route-3), the crossings
(`signoff run --only crossings` passes on the placed database), and our own checks with their failing
cases: scan shift, X simulation, latency, Gray buses, clock tree, SLVT, utilization and M7 tracks.

Open:

- The data buffer's SRAM inputs (write data, address, chip enable) come from its inputs through the
  write-or-read multiplexers with no register between. On the global routes of route-3 they miss setup
  by up to 257 ps, and the SRAMs have no clock window: clocked early enough for hold on the short
  address paths, the long write-data paths miss setup by up to 172 ps (cts-4). A register stage on the
  data buffer's write side is the fix that these runs call for. It is an RTL change after the freeze,
  not yet made.
- The whole `signoff run` on route-3's database: bench, coverage, mutants and gate-level simulation of
  the final netlist, rtl, macros, routing, power, IR drop, DRC, timing checks and goals were not reached
  (signoff-1). Our target checks on the routed database and the scan shift through its netlist did not
  run. The build folder of this session holds the routed and final databases (`make final` would now run
  the ECO step first).
- Clock skew and insertion: the tree builder puts the 259 clock gates on a tree of their own and builds
  a second tree under each, so gated registers are two to three levels deeper (cts-1). Balancing them
  needs a tree of our own above the clock gates.
- Hold repair after the tree is capped at 2% of the instances in buffers and stops there, with the
  data buffer's SRAM addresses and the response queue's write data still missing by about 100 ps
  (cts-4). The ECO step on the routed database (`flow/eco.tcl`, `make eco`) is written but has not run.
- No electrical repair follows the hold repair after the tree: 435 pins break the slew limit at SS and
  39 the capacitance limit, worst at the data buffer's hold buffers (signoff-1).
- In shift mode `scan_mode` bypasses the reset synchronizers, and the reset inputs then reach the flops
  directly: removal misses by 31 ps at the lane reset synchronizers and output setup by 279 ps from
  `core_rst_n` to `mrsp_valid` (signoff-1). The shift constraints need a bound for these reset paths.
- Mutant survivors 0, 19, 90, 101 and 104 are reachable by no test at the ports (function-2 gives the
  reason for each).
- The Gray bus figures come from the placed database with ideal clocks. Clock, Gray and M7 figures on
  a routed database, the power figure and IR drop wait for routing.
- The hand-off views (`make handoff`) have not been built.
- CI takes about 30 to 45 minutes on a clean clone, above the 20-minute aim: synthesis and
  timing-driven global placement of 61,000 instances take about 30 minutes, beside the function checks
  (15 minutes), and the checks after placement about 10.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/cni_rx.toml --only lock,design,bench,coverage,mutants` beside the flow through global
placement with the constraint and floorplan checks and `signoff run --early` on the placed database,
then `make check-cases`, which shows that each check fails on the bad inputs in `tests/cases/`, and the
four-state X simulation and the lane-to-queue latency measurement with their failing cases.

`make signoff` builds everything from a clean checkout to GDS (`make final`), runs
`signoff run signoff/cni_rx.toml` in both modes at both corners, and then our own checks: `make targets`
(Gray bus skew and delay, clock insertion and skew per domain, SLVT share, utilization, M7 tracks),
`make scan-shift` (a shift through every chain of the routed netlist), `make x-sim` and `make latency`.
It takes several hours and runs outside CI. Its misses stand in `signoff/pending`.

`make handoff` writes the hand-off views into `build/handoff`: GDS, netlist, SPEF, LEF, a Liberty model
for the slow and the fast corner, and the SDC of both modes. Pin sides are given in doc/interface.rst and
the order along each side is set by `flow/pins.tcl`.

Other targets, one for each stage of the flow: `make synth`, `make floorplan`, `make place`,
`make resize`, `make clock-tree`, `make tree-repair`, `make global-route`, `make route`, `make eco`,
`make final`, `make model` (Murphi, outside CI, needs Debian's `rumur`), `make layout-image` and
`make layout-image-final`.

Tools this project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog 13, and rumur for the models.
