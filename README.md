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
[runs/](runs/index.rst). The hand-off views are described in [doc/handoff.rst](doc/handoff.rst).

**The design is not signed off.** Run route-3 takes the frozen RTL through global and detailed
routing with no overflow and no DRC violation left by the router, to GDS. The whole `signoff run` on
it (signoff-2) passes 22 checks. It fails setup by 213 ps at SS and hold by 115 ps, 435 pins break the
slew limit, the static drop reads 11.0% and 17.6% against 3%, and the gate-level simulation, the RTL
proof, one clock leaf's slew and the record fail. The gate-level failures came from the bench and
pass on route-3's netlists with its fix. The RTL proof failed on registers that synthesis merged or
widened, and passes on a netlist of the fixed synthesis. The setup misses led to the first RTL change
after the freeze (the data buffer's write side), which passes the function checks (function-4). On a
denser supply grid that change reaches global routing with no overflow and -126.0 ps of setup on the
global routes, against -257.0 ps for route-3 (route-5). It has not been routed in detail.

![Routed layout, run route-3](runs/cni_rx_routed.png)

## Targets and results

Figures come from the runs named beside them, all on the frozen RTL of commit `e1aff3b` unless the run
says otherwise (route-4, route-5 and function-4 are on the data buffer change). Timing figures rest on
the typical-only SRAM models and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Flit throughput (`bench_flit_gbps`) | at least 254 Gb/s | 255.57 Gb/s | function-3, test=workload |
| Bench runs | all pass | 10 of 10 runs, 17 of 17 items | function-4 |
| Coverage | 90% of lines and branches | 100% (649 lines, 293 branches) | function-4 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30, 17 of 20 | function-4 |
| Lane skew tolerated | 4 lane cycles at +/-300 ppm | passes at exactly 4, worst phases | bench test=skew |
| Lane pin to header queue write | at most 15 core cycles | 9 to 10 cycles measured (11.1 derived) | `make latency` |
| Four-state X after reset | no control output unknown | 28 control bits known in 723 cycles (also on the data buffer change) | `make x-sim`, synthesized netlist |
| Scan shift | every chain shifts | 8 chains, all 17,315 scan flops, pass on the routed netlist | targets-1, `make scan-shift` |
| Setup after the tree, `core_clk` at SS | no negative slack | -81.3 ps, TNS -7.4 ns | cts-4 |
| Setup on the global routes, SS | no negative slack | -257.0 ps, TNS -52.3 ns | route-3 |
| Hold after the tree, both corners | no negative slack | -106.2 ps | cts-4 |
| Hold on the global routes, both corners | no negative slack | -111.4 ps | route-3 |
| Clock skew per domain | at most 80 ps | `core_clk` 302.0 ps, lanes 39.5 to 47.7 ps at SS (routed) | targets-1 |
| Clock insertion | at most 350 ps | `core_clk` 639.6 ps, lanes 200.7 to 209.1 ps at SS (routed) | targets-1 |
| Gray bus skew at the first flop | at most 120 ps | 72.6 to 91.3 ps at SS, 39.8 to 46.1 ps at FF (routed) | targets-1 |
| Gray bus delay | at most 600 ps | 123.4 to 168.9 ps at SS, 64.7 to 87.0 ps at FF (routed) | targets-1 |
| SLVT share | at most 28% | 0.55% (routed) | targets-1 |
| M7 use by the block | two thirds of the tracks | 36.56% of its two thirds, none in the reserved third (routed) | targets-1 |
| Utilization at floorplan | 52% | 52.0%, core 274.32 x 123.12 um | floorplan of cts-3 |
| Outline | 2.2:1, long side south | 2.23 (core), 2.19 (die) | floorplan check |
| M7 reservation | one third of the tracks | 33.3% blocked at floorplan | floorplan check |
| Global routing | no overflow | none after 13 iterations | route-3 |
| Detailed routing | no violation | none after 12 passes; `check_antennas` clean | route-3 |
| Setup after routing, sign-off timing | no negative slack | func SS -213.2 ps (693 endpoints), TT +34.4, FF +126.1; shift clean with the reset constraint | signoff-2 |
| Hold after routing, sign-off timing | no negative slack | -114.7 ps at SS, -108.0 ps at FF | signoff-2 |
| Setup after the ECO repair | no negative slack | -60.7 ps at `mreq_valid` (6 endpoints), not routed | eco-1 |
| Setup on the global routes, data buffer change | no negative slack | -291.4 ps (gated write registers, hold cells on the flit's ID bits); -126.0 ps (route-5); -94.6 ps, TNS -0.88 ns (route-6) | route-4 to route-6 |
| Sign-off checks | all pass | 22 pass; gatesim, rtl, ir, clocks, record fail; slack, electrical open | signoff-2 |
| Gate-level simulation | every run passes | 20 of 20 with the fixed bench, route-3's netlists | signoff-2 |
| RTL proof of the netlist | passes | 7 of 7 on a netlist of the fixed synthesis (frozen RTL) | commit `7ae9d26` |
| Static IR drop | at most 3% a rail | 11.0% VDD, 17.6% VSS (sign-off); new grid 3.1% and 3.5% (own estimate) | signoff-2, ir-1 |
| Power on the workload | none set | 113.9 mW at TT, 85.3 mW of it in the macros | signoff-2 |
| Murphi models | no error, under 5 minutes each | both pass (4.2 M and 10.2 M states) | `make model` |
| Synthesized size | planned 42,000 (estimate) | 56,572 cells at the freeze, 57,088 now, with `ELASTIC_DEPTH` = 10 | RTL freeze, route-6 |

## RTL freeze

The RTL is frozen at commit `e1aff3b`. Synthesis at SS gives 56,572 cells and 16,138.0 um2, macros
included. At 52% utilization the core is 274.32 x 123.12 um and the die 278.64 x 127.44 um (2.19:1, long
side south). From here on an RTL change needs a reason from a report, a review or a failing test, named in
its commit. The outline stays at that size through later changes (`CORE_SIZE_UM`).

Changes after the freeze:

- Commit `5b91c8b`: the data buffer registers its write side beside each SRAM pair, and the staging push
  and the discard release at its edge. Reason: setup misses of 213 ps at the data SRAMs' write data and
  196 ps at the slot map on the routed route-3 (signoff-2). Synthesis gives 57,473 cells and 16,308.2 um2
  for the gated form of route-4, 52.6% of the frozen core.

## What is closed and what is open

Closed: the specification and review table, both Murphi models, the RTL of every unit at full size
(frozen, with one change since), the testbench with its reference model, coverage in CI, the
constraints of both modes, the floorplan, power grid, scan swap and stitching, placement within 5% of
the period, global and detailed routing with no overflow or router violation (route-3), one whole
sign-off run in both modes at the three corners (signoff-2), and our own checks with their failing
cases: scan shift, X simulation, latency, Gray buses, clock tree, SLVT, utilization and M7 tracks.

Open (each miss with its figure in `signoff/pending`):

- Setup. The match path (flit register, tracker ID match, slot and residual select) is the critical
  one, as the requirements expect, and it must stay in one cycle. With the data buffer's write side
  registered, setup after the tree met (+4.9 ps) until the hold repair put delay cells on the flit's
  ID bits (-174.8 ps, -291.4 ps on the global routes, route-4). Setup is now repaired again after hold
  (`flow/cts_repair.tcl`). Run route-5 (this RTL, the new grid and that repair) ends the tree step with
  setup met (+1.5 ps) and reads -126.0 ps (TNS -1.06 ns) on the global routes with no overflow, against
  -257.0 ps and -52.3 ns for route-3. Its worst path carries hold cells on the flit's ID bit and a weak
  last gate on a long wire. Run route-6, the same with the register-keeping synthesis (commit
  `c80860f`), reads -94.6 ps (TNS -0.88 ns) on the global routes. Its detailed route, the ECO and
  sign-off are the next work.
- Hold. The hold repair after the tree stops at its buffer cap, and most hold misses come from the skew
  between the gated and free-running branches of the tree (cts-1). A balanced tree of our own above
  the clock gates is the fix for skew, insertion and hold together, and it is the next work.
- The ECO step. On route-3 its repair took setup from -213 to -61 ps and hold to -64 ps, but its
  detailed route counted the kept wires against every net and was stopped at 2.2 million violations
  (eco-1). It now writes the repaired database and routes every net again, about three hours. That
  form has not run.
- Electrical: 435 slew and 39 capacitance misses at SS after the tree's hold repair (signoff-2). The ECO
  step repairs them first (255 slew misses found and fixed in eco-1, not routed).
- Static drop: with the new grid our own analysis gives 3.1% and 3.5% (ir-1), still above 3%, because
  the SoC's bumps are points 50 um apart on each rail and sign-off counts 85.3 mW for the macros, their
  Liberty power plus the requirements' 38 mW. The grid has not been routed or checked by sign-off.
  `signoff/power_sources.toml` is written from the new grid's floorplan (route-5).
- Clock slew at TT on one leaf of the class steering's gated header clock (85.2 ps against 60).
- The record: no whole run with `--record` yet, so `runs/signoff.csv` has no row.
- The RTL proof and the gate-level simulation of the current RTL's routed netlist wait for its route.
  The bench fix passes on route-3's netlists, the synthesis fix on a synthesized netlist of the frozen
  RTL.
- Mutant survivors 0, 19, 90, 101 and 104 are reachable by no test at the ports (function-2 gives the
  reason for each).
- Clock skew and insertion of `core_clk` on the routed route-3: 302.0 and 639.6 ps at SS (targets-1).
  The lane clocks, the Gray buses, SLVT and M7 pass there.
- The hand-off views (`make handoff`) have not been built.
- CI took 36 minutes on a clean clone of commit `545f2f4` (`.ci/run`, 2,147 s), above the 20-minute
  aim: synthesis and timing-driven global placement take about 25 minutes, beside the function checks.
- `make signoff` from a clean checkout has not run end to end. With the ECO step's whole detailed route
  it would take about ten hours on this machine (two detailed routes of about three hours each, the
  repair and sign-off), more than a session, so the ECO step needs a cheaper form first.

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

`scripts/ir_study` holds our own static drop estimate, which sized the supply grid (ir-1). It runs by
hand on a copy of a routed database, with the environment named at the top of each script, and its
figures are estimates beside sign-off's.

Tools this project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog 13, and rumur for the models.
