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

**The design is not signed off.** One `make signoff` from an empty build folder (run route-7, commit
`80ce7c1`) took the current RTL through synthesis, the clock tree with clock gate copies, global and
detailed routing (no overflow, no router violation, 2 h 8 min on 14 threads), flavour swaps on the routed
database and GDS. Two faults of the fill stage were found on the way and fixed (the swapped cells' nets
lost their wires; an extraction in the session that wrote the database dropped the router's patches),
and `make signoff` was started again from that stage each time. The last whole sign-off run (signoff-4,
commit `2a1927e`) ends SIGNOFF OPEN: 24 checks pass, among them routing, DRC, LVS, the drop (2.84%),
power and the gate-level simulation (20 of 20), and the four that fail are on the pending list: setup
by 59.7 ps at SS on five endpoints, hold by 24.8 ps at FF, the response port's clock slew and port skew,
slew and capacitance at the data buffer's hold buffers, and nine cycle-0 differences in the RTL proof.
`core_clk` misses our own skew and insertion targets (122.7 and 439.3 ps at SS).

A routed repair stage (`make eco`, run eco-4, commit `9c8ac95`) was written and run on signoff-4's
database: buffers for the far sinks of clock leaves and of the gate copy enables, slew, capacitance,
setup and hold repair at both corners, shift hold at the register port, and a detailed route of the
3,875 nets it touched, which ended clean on its second attempt. Sign-off's timing and electrical
checks on its final database (eco-4, `--only slack,electrical`) found fewer slew and capacitance
misses (116 and 9 at SS, from 452 and 25) but worse setup (-111.3 ps at SS on 31 endpoints, at a
tracker gate copy enable) and hold (-55.5 ps at FF on 27 endpoints, at a request queue SRAM whose
clock net the stage had split). The stage is therefore kept out of the sign-off chain; `make final`
reads the flavour-swapped database as in signoff-4, whose figures stand below.

![Routed layout, the final database of signoff-4](runs/cni_rx_routed.png)

## Targets and results

Figures come from the runs named beside them. Runs up to route-3 are on the frozen RTL of commit
`e1aff3b`; route-4 on, and function-4, are on the data buffer change. Timing figures rest on the
typical-only SRAM models and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Flit throughput (`bench_flit_gbps`) | at least 254 Gb/s | 255.57 Gb/s | signoff-4 |
| Bench runs | all pass | 17 of 17 | signoff-4 |
| Coverage | 90% of lines and branches | 100% (649 lines, 293 branches) | function-4; 100% in signoff-4 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30, 17 of 20 | function-4, signoff-4 |
| Lane skew tolerated | 4 lane cycles at +/-300 ppm | passes at exactly 4, worst phases | bench test=skew |
| Lane pin to header queue write | at most 15 core cycles | 9 to 10 cycles measured (11.1 derived) | `make latency`, signoff-4 |
| Four-state X after reset | no control output unknown | 28 control bits known | `make x-sim`, signoff-4 |
| Scan shift | every chain shifts | 8 chains pass on the routed netlist | `make scan-shift`, signoff-4 |
| Setup after the tree, `core_clk` at SS | no negative slack | +5.0 ps | route-7 (as cts-5 trial h) |
| Hold after the tree, both corners | no negative slack | -21.3 ps (hold repair at its buffer cap) | route-7 |
| Setup on the global routes, SS | no negative slack | -112.0 ps, TNS -1.46 ns | cts-5, route-7 |
| Global routing | no overflow | none | route-7 |
| Detailed routing | no violation | none after 12 passes, 2 h 8 min; `check_antennas` clean | route-7 |
| Setup after routing, flow extraction | no negative slack | -161.3 ps before the flavour swaps, -64.9 ps after | route-7 |
| Setup after routing, sign-off timing | no negative slack | func SS -59.7 ps (5 endpoints), TT +43.3, FF +101.0; shift +239.7 at SS | signoff-3, signoff-4 |
| Hold after routing, sign-off timing | no negative slack | -24.8 ps at FF (53 endpoints); shift -21.2 ps at SS | signoff-3, signoff-4 |
| Clock skew per domain | at most 80 ps | `core_clk` 122.7 ps at SS, 101.3 ps at FF; lanes 14.9 to 38.7 ps | signoff-4 (`make targets`) |
| Clock insertion | at most 350 ps | `core_clk` 439.3 ps at SS, 291.5 ps at FF; lanes 197.1 to 210.1 ps | signoff-4 (`make targets`) |
| Gray bus skew at the first flop | at most 120 ps | 46.8 to 108.5 ps at SS, 24.2 to 72.3 ps at FF (the four write pointer buses, the plan's only Gray buses) | signoff-4 (`make targets`) |
| Gray bus delay | at most 600 ps | 94.2 to 139.8 ps at SS, 48.3 to 70.7 ps at FF | signoff-4 (`make targets`) |
| SLVT share | at most 28% | 1.10% (routed, after the flavour swaps) | signoff-4 (`make targets`) |
| M7 use by the block | two thirds of the tracks | 41.96% of the tracks, none in the reserved third | signoff-4 (`make targets`) |
| Utilization at floorplan | 52% | 52.0%, core 274.32 x 123.12 um | floorplan of cts-3 |
| Utilization, routed | none set | 56.67% of the core | signoff-4 |
| Outline | 2.2:1, long side south | 2.23 (core), 2.19 (die) | floorplan check |
| M7 reservation | one third of the tracks | 33.3% blocked at floorplan | floorplan check |
| Sign-off checks | all pass | SIGNOFF OPEN: 24 pass; rtl, slack, clocks, electrical open | signoff-4 |
| Detailed routing, sign-off | no violation | 0 router violations, 0 DRC markers on 73 windows, LVS 7 of 7 | signoff-4 |
| Gate-level simulation | every run passes | 20 of 20 (synthesized and final netlists) | signoff-4 |
| RTL proof of the netlist | passes | all but 10 compare points proved; 9 differences in cycle 0 at `reg_rdata[23..31]` | signoff-4 |
| Static IR drop | at most 3% a rail | 1.99% VDD, 2.84% VSS | signoff-4 |
| Power on the workload | none set | 117.9 mW at TT, 85.3 mW of it in the macros | signoff-4 |
| Murphi models | no error, under 5 minutes each | both pass (4.2 M and 10.2 M states) | `make model` |
| Synthesized size | planned 42,000 (estimate) | 56,572 cells at the freeze, 57,078 now, with `ELASTIC_DEPTH` = 10 | RTL freeze, signoff-4 |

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
constraints of both modes, the floorplan, power grid and bump sources, scan swap and stitching,
placement within 5% of the period, the clock tree with gate copies, global and detailed routing with no
overflow or router violation (route-7), one `make signoff` from an empty build folder to GDS and a whole
sign-off run in both modes at the three corners (signoff-4, SIGNOFF OPEN, with its record in
`runs/signoff.csv`), routing, DRC and LVS at sign-off, the drop target, the gate-level simulation,
the hand-off views with their model check, and our own checks with their failing cases: scan shift, X simulation, latency, Gray buses, clock tree, SLVT, utilization,
M7 tracks, the fill stage's wire checks and the DEF split.

Open (each miss with its figure in `signoff/pending`):

- Setup: -59.7 ps at SS on the output `mrsp_data[175]` (a weak inverter on a 29.5 fF wire) and on four
  enables of the response port's gate copies from `mrsp_ready`. The flavour swaps left these; they need
  larger or new cells, and so an ECO with a detailed route.
- Hold: -24.8 ps at FF on 53 endpoints of the response port's payload, and -21.2 ps in shift mode from
  `reg_req` to its synchronizer. Same remedy.
- Electrical: 452 slew and 25 capacitance misses at SS, at the response port's payload and the data
  buffer's hold buffers; no electrical repair runs on the routed database.
- Clocks: port skew 58.5 ps against 47.05 ps on five response port registers, and a clock slew of
  250 ps at TT on 29 of its payload registers' clock pins (signoff-4).
- `core_clk` skew 122.7 ps and insertion 439.3 ps at SS (targets 80 and 350). The gate copies took them
  from 302.0 and 639.6 ps (route-3); the trunk of six levels to the gates sets the insertion, and a trunk
  of our own is the next step (cts-5 tried four forms, none taken).
- The RTL proof: every output, register, clock, reset and macro input is proved but for 10 compare
  points; its random run finds 9 differences at `reg_rdata[23]` to `[31]` in cycle 0, before any edge.
  Those bits of `access_rdata` are always 0, but their flops in `rtl/register_port.sv` have no reset, so
  they hold an unknown value until the first read, and the netlist keeps them (32 `reg_rdata` flops).
  The fix keeps the flops for bits 22 to 0 only and drives bits 31 to 23 as constant zero; a synthesis
  of it (this session, not committed) gave 23 `reg_rdata` flops and no other difference in kind. It is
  an RTL change after the freeze, with signoff-3 and signoff-4 as its reason, and needs a whole new run
  from synthesis (about five hours), so it waits for the next whole run.
- The routed repair (eco-4) made sign-off's setup and hold worse: setup -111.3 ps at SS (31 endpoints,
  `u_tracker/valid[16]` to a tracker gate copy enable; the outputs -89.6 ps at `mrsp_data[242]`), and
  hold -55.5 ps at FF at the request queue's `u_low` SRAM address, whose clock net the clock split had
  given a buffer (the split reached two SRAM clock nets at 100 and 110 ps). Next: keep SRAM clock nets
  out of the split, and route again only the touched nets (the 2,498 row neighbours rerouted here did
  not prevent the DRT-1231 stop, which came from an untouched register). Its detailed route is slow for
  its size: the router's passes visit the whole die however few nets are unrouted (5 to 28 minutes a
  pass on 14 threads, 1 h 58 min for the clean attempt), and it stopped once on DRT-1231; the stage
  reruns the route with such a pin's nets unrouted (at most three attempts).
- Mutant survivors 0, 19, 90, 101 and 104 are reachable by no test at the ports (function-2 gives the
  reason for each).
- CI took 34 minutes on a clean clone of commit `027d4ee` (`.ci/run`, 2,039 s, 92 and 11 failing cases
  seen to fail), above the 20-minute aim: synthesis and timing-driven global placement take about 25
  minutes, beside the function checks.
- The macros: sign-off counts 85.3 mW for the ten SRAMs, their Liberty power plus the specification's
  5.0 and 3.0 mW a macro, where the plan's power budget assumed 38 mW for all ten. The drop passes
  with it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/cni_rx.toml --only lock,design,bench,coverage,mutants` beside the flow through global
placement with the constraint and floorplan checks and `signoff run --early` on the placed database,
then `make check-cases`, which shows that each check fails on the bad inputs in `tests/cases/`, and the
four-state X simulation and the lane-to-queue latency measurement with their failing cases.

`make signoff` builds everything from a clean checkout to GDS (`make final`), runs
`signoff run signoff/cni_rx.toml` in both modes at the three corners (`SIGNOFF_ARGS=--record` writes
`runs/signoff.csv`), with `make scan-shift` (a shift through every chain of the routed netlist),
`make x-sim`, `make latency` and `make handoff` beside it, and then `make targets` (Gray bus skew and
delay, clock insertion and skew per domain, SLVT share, utilization, M7 tracks). On this machine it took
about five hours in route-7: an hour to global routing on eight threads, 2 h 8 min of detailed routing
on fourteen (`ROUTE_NUM_CORES`), a few minutes for the flavour swaps and fill, about ten for the final
report and GDS, and 55 minutes of sign-off. The routed repair (`make eco`, outside this chain) took
3 h 31 min in eco-4: 16 minutes of repair, a route attempt stopped after 66 minutes on DRT-1231, and a
clean one of 2 h 8 min. It runs outside CI. Its misses stand in `signoff/pending`.

`make handoff` writes the hand-off views into `build/handoff`: GDS, netlist, SPEF, LEF, a Liberty model
for each of the slow, typical and fast corners (each written in a session of its own), and the SDC of
both modes (doc/handoff.rst). Pin sides are given in doc/interface.rst and
the order along each side is set by `flow/pins.tcl`.

Other targets, one for each stage of the flow: `make synth`, `make floorplan`, `make place`,
`make resize`, `make clock-tree`, `make tree-repair`, `make global-route`, `make route`, `make fill`
(flavour swaps and fill cells), `make eco-extract` and `make eco` (the routed repair, outside the
sign-off chain: parasitics in a session of their own, then new and resized cells and a detailed route
of the touched nets), `make final`,
`make model` (Murphi, outside CI, needs Debian's `rumur`), `make layout-image` and
`make layout-image-final`.

`scripts/gds_points.py` checks that the GDS's flat metal covers given points, or the points beyond the
routed DEF's short wire ends (run by hand in signoff-3, with failing cases in `tests/cases/gds_points_*`).

`scripts/ir_study` holds our own static drop estimate, which sized the supply grid (ir-1). It runs by
hand on a copy of a routed database, with the environment named at the top of each script, and its
figures are estimates beside sign-off's.

Tools this project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog 13, and rumur for the models.
