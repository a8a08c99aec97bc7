# DESIGN
export DESIGN_NAME = cni_rx
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export NUM_CORES = 8

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

export MACRO_NAMES = fakeregfile_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# LVT carries the flops, the clock trees as built and port drivers. SLVT
# is for repair, and for the core_clk tree on the routed database (FLAVOUR
# SWAP). RVT is loaded for the two cells that the RTL instantiates by name
# (ICGx1 and DFFASRHQNx1), and barred everywhere else.
export ASAP7_USE_VT = LVT SLVT RVT

# The platform overwrites this list, so it is set with override. Scan and
# clock gate cells are allowed. DFFHQx4 has no scan twin, and the falling
# edge flops have no use here. The hold buffers (HB*xp67) are freed from the
# platform's *xp* rule; the other small cells stay barred for congestion.
override export DONT_USE_CELLS = *x1p*_ASAP7* \
  INVxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* \
  HAxp*_ASAP7* MAJIxp*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* OAI*xp*_ASAP7* \
  O2A1O1*xp*_ASAP7* \
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDFL*_ASAP7* \
  *_ASAP7_75t_R

# Repair sees both corners, the macros' typical view in each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =

# FLOORPLAN
export CORE_UTILIZATION_TARGET = 52
# Core width and height declared at RTL freeze (commit e1aff3b, 52.0% then).
export CORE_SIZE_UM = 274.32 123.12
export CORE_ASPECT = 2.2
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_QUEUE_PAIRS = u_request_queue/* u_snoop_queue/* u_response_queue/*
export MACRO_BANKS = u_data_buffer/g_pair*0*u_low/* u_data_buffer/g_pair*0*u_high/* \
  u_data_buffer/g_pair*1*u_low/* u_data_buffer/g_pair*1*u_high/*
export MACRO_HALO_UM = 2.0
# Our script places every macro, so the macro placer only finds them fixed.
# Its default halo would reach past the core edge that they stand flush with.
export MACRO_PLACE_HALO = 0 0
export QUEUE_CHANNEL_UM = 4.0
export BANK_CHANNEL_UM = 4.0
export FAR_BANK_CHANNEL_UM = 13.0
export M7_RESERVED_PITCH_UM = 19.2
export LANE_INSTANCE_PATTERN = g_lane*%d*.u_front_end/*
export LANE_REGION_UTILIZATION = 50
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SYNC_FIRST_STAGE_PATTERN = *sync/first*
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.62

# Port buffers are named, or the freed hold buffers (HB3xp67) would serve.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
# The mesh output registers and their port buffers go to slots of the free
# rows nearest their pins (flow/port_registers.tcl), slots one per two rows
# and PORT_SLOT_UM apart, so that the legalizer has room beside them. Slots
# stay above PORT_SLOT_FLOOR_UM and in rows of at least PORT_SLOT_MIN_ROW_UM,
# so that each port's registers lie in one open area, never on both sides of
# the banks. A pin over a macro keeps up to 90 um of wire across it, driven
# by PORT_OVER_MACRO_BUFFER beside the register. With the RTL of function-5
# each output register loads from the data buffer's staging south of the
# banks, so the move put the long wire on the register's input, and run
# route-8 read -348.8 ps at SS before the repair on the global routes
# (-124.9 ps without the move) and was still at -89.8 ps at mrsp_data[317]
# after 120 repair passes (-17.1 ps at the end without the move). No port is
# moved until the move is redone for this RTL.
export PORT_REGISTER_PORTS =
export PORT_SLOT_UM = 2.16
export PORT_SLOT_FLOOR_UM = 60
export PORT_SLOT_MIN_ROW_UM = 20
export PORT_OVER_MACRO_BUFFER = BUFx6f_ASAP7_75t_L

# PLACEMENT REPAIR
# Ahead of the electrical repair of the placed design, each data net that
# reaches more than FANOUT_TREE_MIN_SINKS inputs through placement buffers,
# FANOUT_TREE_MIN_DEPTH or more of them in series, gets a tree by location of FANOUT_TREE_BUFFER, groups of at most
# FANOUT_TREE_SINKS within FANOUT_TREE_SPAN_UM (flow/fanout_trees.tcl). The
# minimum is the fanout limit of the later repairs, so that they find no
# such net to split level behind level (nine buffers in series to the
# tracker's match in run release-3). The scan enable and test mode, held
# constant in both modes, keep the repair after the tree. Inputs with less
# than FANOUT_TREE_CRITICAL_PS of setup slack on placement parasitics get
# groups driven from the net's driver, one level deep.
export PRE_RESIZE_TCL = $(FLOW_DIR)/fanout_trees.tcl
export FANOUT_TREE_MIN_SINKS = 32
export FANOUT_TREE_SINKS = 24
export FANOUT_TREE_SPAN_UM = 40
export FANOUT_TREE_BUFFER = BUFx6f_ASAP7_75t_L
export FANOUT_TREE_SKIP = scan_en scan_mode
export FANOUT_TREE_CRITICAL_PS = 100
export FANOUT_TREE_MIN_DEPTH = 3

# CLOCK TREE
# Our hooks build the tree with LVT buffers, hang the SRAMs on the register
# tree, read the constraints again with the tree built and repair timing at
# both corners.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Each clock gate is split into copies of at most 24 registers over at
# most GATE_CLONE_SPAN_UM, in the stronger LVT gate (flow/gate_clones.tcl).
# At 40 um a response queue entry's ten registers lay up to 38 by 28 um
# apart, and the global routes gave 130 ps of slew at SS at the far ones
# against 57 ps at the gate (498 clock pins over 75 ps). At 24 um, 232.
export GATE_CLONE_SINKS = 24
export GATE_CLONE_CELL = ICGx3_ASAP7_75t_L
export GATE_CLONE_SPAN_UM = 24
# Clock structure (flow/clock_trunk.tcl): leaf drivers of at most
# CLOCK_LEAF_SINKS registers, sized from the lists to a delay of
# CLOCK_LEAF_DELAY ps under CLOCK_LEAF_SLEW ps at SS, branch buffers over
# CLOCK_BRANCH_LEAVES leaf drivers, core_clk's X-tree of CLOCK_XTREE_LEVELS
# levels with taps of at most CLOCK_TAP_BRANCHES branches, the lane clocks'
# quarter levels of up to CLOCK_TRUNK_FANOUT, and delay buffers ahead of
# early branches in steps of CLOCK_DELAY_STEP ps.
export CLOCK_LEAF_SINKS = 24
export CLOCK_BRANCH_LEAVES = 8
export CLOCK_TRUNK_FANOUT = 8
export CLOCK_XTREE_LEVELS = 3
export CLOCK_TAP_BRANCHES = 4
export CLOCK_LEAF_GATE = ICGx5_ASAP7_75t_L
export CLOCK_LEAF_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_LEAF_GATES = ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
export CLOCK_LEAF_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The slew bound holds on placement parasitics. In run release-3 the leaves
# sized under 75 ps there read up to 92.9 ps at SS on the global routes and
# 85.6 ps at TT routed (60 allowed, 46 pins), the worst behind a response
# queue gate copy of five registers. The bound is 50 ps, two thirds of it.
export CLOCK_LEAF_DELAY = 45
export CLOCK_LEAF_SLEW = 50
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_STEP = 25
export CLOCK_BRANCH_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_MACRO_BUFFER = BUFx12_ASAP7_75t_L
# Setup repair after the tree is bounded in passes, near the 417 that took
# 25 minutes in run cts-3, since -max_iterations did not bound them.
export TREE_SETUP_PASSES = 400
# Fanout limit of the electrical repairs after the tree and on the global
# routes. On release-1's routed database 82 of the 84 slew misses at SS
# (worst 433 ps, 320 allowed) lay on one net of 128 sinks spread over the
# response queue, driven by a BUFx10 from placement, which the global
# routes' estimate had passed with the 20% margin; 7 more on a 21-sink
# tracker net. Splitting wide nets bounds each one's extent, and with it
# the gap between estimated and extracted wire.
export REPAIR_MAX_FANOUT = 32
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5
export SKIP_REPORT_METRICS = 1

# ROUTING
# The stock repair at global route stays off, since its passes are not
# bounded. Our own (flow/grt_repair.tcl) repairs slew and capacitance with
# margins (percent) for the step to extracted wires, then setup, hold with a
# margin (ps) and a buffer cap (percent of the cells), and setup again, each
# in bounded passes. On route-7's global routes it took 11 minutes, about a
# second a move (run place-4). Shift hold at the scan inputs and the
# register port follows in a session of its own (flow/grt_shift_hold.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
# The slew margin is 30%: the 21-sink tracker net passed the 20% margin
# at global route and gave 7 slew misses once extracted (release-1).
export GRT_SLEW_MARGIN = 30
export GRT_CAP_MARGIN = 20
export GRT_SETUP_MARGIN = 5
export GRT_SETUP_PASSES = 50
export GRT_HOLD_MARGIN = 10
# Clock leaves are sized up on the global routes until their registers see
# at most GRT_CLOCK_SLEW ps at SS (flow/leaf_resize.tcl). Release-3's worst
# leaf read 92.9 ps there and 85.6 ps at TT routed, against 60 at TT.
export GRT_CLOCK_SLEW = 70
# A signal net with a load over GRT_SPLIT_SLEW ps at SS on the global routes
# after repair_design is split in two (flow/grt_repair.tcl). 260 ps leaves
# the 34 ps that release-4's worst such pin gained from the global routes
# to sign-off (372 to 406 ps), under the limit of 320.
export GRT_SPLIT_SLEW = 260
export GRT_SPLIT_BUFFER = BUFx4f_ASAP7_75t_L
export GRT_HOLD_BUFFER_PERCENT = 1
export GRT_HOLD_PASSES = 50
# Legalizing after the repair may move a cell this far (sites, rows), so
# that a buffer in a channel between macros reaches a row.
export GRT_PLACE_DISPLACEMENT = 1000 200
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
# Detailed routing runs alone on the machine, so it takes 14 of its 15
# cores (route-3 took 2 h 48 min on eight). The count is pinned, as the
# router's result depends on it.
ROUTE_NUM_CORES = 14

# DETAILED ROUTE
# The router stops after DETAILED_ROUTE_END_ITERATION passes. In release-6
# one M2 short between the A1 and A2 pins of a response queue OA22x2 stood
# from pass 21 to pass 53, where the run was stopped: the 32 passes took
# 75 minutes and changed nothing. What the router leaves is mended on the
# routed database (flow/route_fix.tcl): each cell under a violation moves by
# one site to a free one, which changes its pin access, and the nets on it
# and on the violation are routed again, for at most ROUTE_FIX_END_ITERATION
# passes. The stage fails if a violation is left.
export DETAILED_ROUTE_END_ITERATION = 25
export ROUTE_FIX_END_ITERATION = 20

# SLEW FIX
# Clock leaves and signal nets that the detailed route lengthened past
# their sizing are mended on the routed database's own extraction, at SS
# (flow/slew_fix.tcl). On release-6's routed database that extraction read
# the same 217.4 ps at the worst leaf's registers as sign-off's at SS, where
# sign-off read 181.25 ps at TT against its limit of 60; a leaf over
# SLEW_FIX_CLOCK_SLEW ps at SS (about 54 at TT) is mended: six leaves of
# release-6, from 65.3 to 217.4 ps. A signal net with a pin over
# SLEW_FIX_DATA_SLEW ps at SS (80% of the libraries' 320) is mended, its far
# sinks split off by SLEW_FIX_BUFFER where no larger driver meets it.
export SLEW_FIX_CLOCK_SLEW = 65
export SLEW_FIX_DATA_SLEW = 256
export SLEW_FIX_SPLIT = 30
export SLEW_FIX_BUFFER = BUFx4f_ASAP7_75t_L
# The detailed route of the mended nets stops after SLEW_FIX_END_ITERATION
# passes, and what it leaves is mended as make route-fix does. On
# release-6's database one short stood from pass 32 on (eco-6).
SLEW_FIX_END_ITERATION = 33

# FLAVOUR SWAP
# Flavour swap rounds on the routed database (flow/vt_swap.tcl): SLVT for
# setup where a cell's output keeps 10 ps of hold slack, then RVT for hold
# where it keeps 30 ps of setup slack. Each setup round takes the worst
# VT_SWAP_ENDPOINT_PATHS paths to every endpoint under VT_SWAP_SETUP_MARGIN
# ps, and the rounds go on until none is under it or none of their cells
# can change, up to VT_SWAP_ROUNDS. With one path an endpoint, release-6's
# rounds gained 3 to 4 ps a round at u_data_buffer/g_pair[1].word_high_q[105]
# and needed seven to reach +1.45 ps. The margin covers the difference
# between the flow's extraction and sign-off's (0.05 ps in release-6).
# Ahead of the rounds, the whole tree of each clock in VT_SWAP_CLOCK_TREES
# takes SLVT. Built in LVT, release-7's core_clk tree had 365.6 ps of
# insertion and 80.1 ps of skew at SS (limits 350 and 80), and its last
# setup miss ended on a clock gate copy's enable, which the rounds leave
# alone. On release-7's final database and sign-off parasitics, the swap of
# its 2,719 cells gave 316.9 ps and 69.6 ps at SS, 230.6 ps and 62.6 ps at
# FF, setup -0.58 to +10.40 ps at SS and hold +3.49 to +6.27 ps at FF in
# func. The lane trees pass their limits in LVT (169.5 ps of insertion at
# most) and keep it.
export VT_SWAP_CLOCK_TREES = core_clk
export VT_SWAP_ROUNDS = 20
export VT_SWAP_PATHS = 5000
export VT_SWAP_ENDPOINT_PATHS = 5
export VT_SWAP_SETUP_MARGIN = 2
export VT_SWAP_HOLD_GUARD = 10
export VT_SWAP_SETUP_GUARD = 30

# ROUTED REPAIR
# New and resized cells on the routed database, and a detailed route of the
# nets whose pins changed (flow/eco.tcl), outside the sign-off chain. A port
# register over ECO_PORT_SKEW ps from its clock's mean arrival at the slow
# corner gets its leaf driver resized (sign-off allows 47.05 ps). A clock
# leaf whose registers see over ECO_CLOCK_SLEW ps of slew at the slow corner
# is split in two at the same depth: in run release-1, 413 response queue
# registers saw over 60 ps at TT, sign-off's limit, and the global routes
# of the same flow gave 498 over 75 ps at SS. Each net on the worst path to
# a failing setup endpoint is split by ECO_DATA_SPLIT and ECO_DATA_GROUP.
# Slew and capacitance are repaired with margins (percent) for the
# difference between the repair's estimate and sign-off's extraction (452
# slew misses at SS in run signoff-4, 274 in the repair's count in run
# eco-3). Hold is repaired in func with a margin (ps), then in shift, where
# ECO_HOLD_CELL pads what the repair leaves. Nets on cells within
# ECO_NEIGHBOUR um of a changed cell in its row are routed again with the
# touched ones; 0 routes the touched nets alone, since the 2,498 neighbour
# nets of run eco-4 did not prevent its DRT-1231 stop.
export ECO_PORT_SKEW = 35
export ECO_PORT_PATTERNS = lane* mreq_* mrsp_* tx_*
export ECO_PORT_REACH = 30
export ECO_CLOCK_SLEW = 75
export ECO_DATA_SPLIT = 30
export ECO_DATA_GROUP = 30
export ECO_DATA_BUFFER = BUFx6f_ASAP7_75t_SL
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
export ECO_SETUP_PASSES = 20
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_CELL = HB4xp67_ASAP7_75t_L
export ECO_HOLD_BUFFER_PERCENT = 1
export ECO_NEIGHBOUR = 0
