FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

RESULTS = $(BUILD)/results/asap7/cni_rx/base
STAMPS = $(BUILD)/stamps
REPORTS = $(BUILD)/reports/asap7/cni_rx/base
STAMP = scripts/stamp.sh
ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)
# Detailed routing's thread count, from the ROUTING section of the flow config.
ROUTE_NUM_CORES := $(shell sed -n 's/^ROUTE_NUM_CORES = //p' flow/config.mk)
# The slew mend's detailed route stops after this many passes (SLEW FIX section).
SLEW_FIX_END_ITERATION := $(shell sed -n 's/^SLEW_FIX_END_ITERATION = //p' flow/config.mk)
ORFS = $(ORFS_RUN) VERILOG_FILES="$(abspath $(RTL_FILES))"

.PHONY: all synth floorplan place resize clock-tree tree-repair global-route route route-fix slew-fix fill eco-extract eco final handoff signoff release ci-place check-constraints check-floorplan early \
  check-cases layout-image clean-flow

all: place

# FLOW
# Each stage reruns when the content of its inputs changes (scripts/stamp.sh),
# whatever the files' dates. A stage's stamp is an input of the next.
synth:
	$(STAMP) $(STAMPS)/synth $(RESULTS)/1_synth.odb \
	  $(RTL_FILES) flow/config.mk#DESIGN flow/config.mk#SYNTHESIS flow/synth.tcl constraints/func.sdc -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(STAMP) $(STAMPS)/floorplan $(RESULTS)/2_floorplan.odb \
	  $(STAMPS)/synth flow/config.mk#DESIGN flow/config.mk#FLOORPLAN flow/outline.tcl flow/floorplan.tcl \
	  flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_supply.tcl -- \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=2_1_scan_swap \
	    do-2_1_floorplan run do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	    do-2_floorplan do-2_floorplan.sdc

place: floorplan
	$(STAMP) $(STAMPS)/place $(RESULTS)/3_3_place_gp.odb \
	  $(STAMPS)/floorplan flow/config.mk#DESIGN flow/config.mk#PLACEMENT flow/scan_stitch.tcl flow/pins.tcl flow/place.tcl \
	  flow/port_registers.tcl -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

resize: place
	$(STAMP) $(STAMPS)/resize $(RESULTS)/3_place.odb \
	  $(STAMPS)/place flow/config.mk#DESIGN flow/config.mk#PLACEMENT flow/config.mk#PLACEMENT\ REPAIR \
	  flow/fanout_trees.tcl -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

clock-tree: resize
	$(STAMP) $(STAMPS)/clock_tree $(RESULTS)/4_1_cts.odb \
	  $(STAMPS)/resize flow/config.mk#DESIGN flow/config.mk#CLOCK\ TREE flow/clock_tree.tcl flow/gate_clones.tcl flow/clock_trunk.tcl flow/post_cts.tcl \
	  flow/scan_restitch.tcl -- \
	  $(ORFS) do-4_1_cts

tree-repair: clock-tree
	$(STAMP) $(STAMPS)/tree_repair $(RESULTS)/4_cts.odb \
	  $(STAMPS)/clock_tree flow/config.mk#DESIGN flow/config.mk#CLOCK\ TREE flow/cts_repair.tcl flow/sram_skew.tcl \
	  constraints/func.sdc -- \
	  $(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair

# Repair on the global routes runs in the stage's own session, then shift
# hold in a session that reads the shift constraints alone.
global-route: tree-repair
	$(STAMP) $(STAMPS)/global_route $(RESULTS)/5_1_grt.odb \
	  $(STAMPS)/tree_repair flow/config.mk#DESIGN flow/config.mk#ROUTING flow/global_route.tcl flow/grt_repair.tcl \
	  flow/leaf_resize.tcl flow/grt_shift_hold.tcl constraints/func.sdc constraints/shift.sdc -- \
	  sh -c 'rm -f $(RESULTS)/5_1_grt.odb && $(ORFS) do-5_1_grt && \
	    $(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/flow/grt_shift_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_shift_hold'

# The router's database and report are kept under names of their own, which
# the mend of its last violations reads (flow/route_fix.tcl); the mend writes
# the routed database that the next stages read.
route: global-route
	$(STAMP) $(STAMPS)/route $(RESULTS)/5_2_route_drt.odb \
	  $(STAMPS)/global_route flow/config.mk#DESIGN flow/config.mk#ROUTING flow/config.mk#DETAILED\ ROUTE -- \
	  sh -c 'rm -f $(RESULTS)/5_2_route_drt.odb && $(ORFS) NUM_CORES=$(ROUTE_NUM_CORES) do-5_2_route && \
	    cp $(REPORTS)/5_route_drc.rpt $(REPORTS)/5_2_route_drt_drc.rpt && \
	    mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb'

route-fix: route
	$(STAMP) $(STAMPS)/route_fix $(RESULTS)/5_2_route.odb \
	  $(STAMPS)/route flow/config.mk#DESIGN flow/config.mk#ROUTING flow/config.mk#DETAILED\ ROUTE flow/route_fix.tcl \
	  flow/route_args.tcl flow/no_access_retry.sh flow/wire_check.tcl -- \
	  sh -c 'rm -f $(RESULTS)/5_2_route.odb && \
	    flow/no_access_retry.sh $(BUILD)/logs/asap7/cni_rx/base $(RESULTS)/5_2_route_fix_no_access.txt \
	      $(CURDIR)/flow/route_fix.tcl 5_2_route_fix $(ORFS_RUN) NUM_CORES=$(ROUTE_NUM_CORES)'

# Clock leaves and signal nets that the detailed route lengthened past their
# sizing are resized or split on the routed database's own extraction
# (flow/slew_fix.tcl), and their nets are routed again with every other
# wire kept (flow/eco_route.tcl). A second pass mends what the first one's
# route lengthened, and is routed only where it changed a net.
SLEW_FIX_PASS = $(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/flow/slew_fix.tcl
SLEW_FIX_REROUTE = $(CURDIR)/flow/eco_route.tcl
slew-fix: route-fix
	$(STAMP) $(STAMPS)/slew_fix $(RESULTS)/5_2_slew_fix.odb \
	  $(STAMPS)/route_fix flow/config.mk#DESIGN flow/config.mk#ROUTING flow/config.mk#SLEW\ FIX flow/extract.tcl \
	  flow/slew_fix.tcl flow/net_repair.tcl flow/global_route.tcl flow/eco_route.tcl flow/route_fix.tcl flow/route_args.tcl \
	  flow/no_access_retry.sh flow/wire_check.tcl flow/sram_names.tcl constraints/func.sdc -- \
	  sh -c 'rm -f $(RESULTS)/5_2_slew_fix.odb $(RESULTS)/5_2_slew_fix_1.odb $(RESULTS)/5_2_slew_fix_placed.odb \
	      $(RESULTS)/5_2_slew_fix_2_placed.odb && \
	    $(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_slew_fix_extract \
	      EXTRACT_ODB=5_2_route.odb EXTRACT_SDC=5_1_grt.sdc EXTRACT_SPEF=5_2_slew_fix.spef && \
	    $(SLEW_FIX_PASS) RUN_LOG_NAME_STEM=5_2_slew_fix SLEW_FIX_FROM=5_2_route.odb \
	      SLEW_FIX_SPEF=5_2_slew_fix.spef SLEW_FIX_TO=5_2_slew_fix_placed.odb SLEW_FIX_PREFIX=slew_fix && \
	    flow/no_access_retry.sh $(BUILD)/logs/asap7/cni_rx/base $(RESULTS)/5_2_slew_fix_no_access.txt \
	      $(SLEW_FIX_REROUTE) 5_2_slew_fix_route $(ORFS_RUN) NUM_CORES=$(ROUTE_NUM_CORES) \
	      REROUTE_FROM=5_2_slew_fix_placed.odb REROUTE_TO=5_2_slew_fix_1.odb REROUTE_STEM=5_2_slew_fix REROUTE_FILL=0 \
	      REROUTE_END_ITERATION=$(SLEW_FIX_END_ITERATION) && \
	    $(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_slew_fix_2_extract \
	      EXTRACT_ODB=5_2_slew_fix_1.odb EXTRACT_SDC=5_1_grt.sdc EXTRACT_SPEF=5_2_slew_fix_2.spef && \
	    $(SLEW_FIX_PASS) RUN_LOG_NAME_STEM=5_2_slew_fix_2 SLEW_FIX_FROM=5_2_slew_fix_1.odb \
	      SLEW_FIX_SPEF=5_2_slew_fix_2.spef SLEW_FIX_TO=5_2_slew_fix_2_placed.odb SLEW_FIX_PREFIX=slew_fix2 && \
	    if [ -s $(RESULTS)/5_2_slew_fix_2_placed.odb.nets ]; then \
	      flow/no_access_retry.sh $(BUILD)/logs/asap7/cni_rx/base $(RESULTS)/5_2_slew_fix_2_no_access.txt \
	        $(SLEW_FIX_REROUTE) 5_2_slew_fix_2_route $(ORFS_RUN) NUM_CORES=$(ROUTE_NUM_CORES) \
	        REROUTE_FROM=5_2_slew_fix_2_placed.odb REROUTE_TO=5_2_slew_fix.odb REROUTE_STEM=5_2_slew_fix_2 \
	        REROUTE_FILL=0 REROUTE_END_ITERATION=$(SLEW_FIX_END_ITERATION); \
	    else \
	      cp $(RESULTS)/5_2_slew_fix_1.odb $(RESULTS)/5_2_slew_fix.odb; \
	    fi'

# The core_clk tree, then the cells of failing setup paths, take their
# SLVT twins on the routed database, which keep every wire; then the fill
# cells.
fill: slew-fix
	$(STAMP) $(STAMPS)/fill $(RESULTS)/5_3_fillcell.odb \
	  $(STAMPS)/slew_fix flow/config.mk#DESIGN flow/config.mk#FLAVOUR\ SWAP flow/extract.tcl flow/vt_swap.tcl \
	  flow/wire_check.tcl flow/sram_names.tcl constraints/func.sdc -- \
	  sh -c '$(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_3_vt_extract \
	      EXTRACT_ODB=5_2_slew_fix.odb EXTRACT_SDC=5_1_grt.sdc EXTRACT_SPEF=5_3_vt_swap.spef && \
	    $(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_3_vt_swap && \
	    $(ORFS_RUN) do-5_route do-5_route.sdc'

# ROUTED REPAIR (outside the sign-off chain)
# Repair with new and resized cells, on parasitics extracted in a session
# of its own, and a detailed route of the nets whose pins changed. Its
# result replaces the routed database that the final stage reads, and the
# final stage runs again at the next make final. It is kept out of the chain because its detailed
# route passes over the whole die whatever the number of changed nets (2 h
# in run eco-4).
eco-extract: fill
	$(STAMP) $(STAMPS)/eco_extract $(RESULTS)/5_4_eco_before.spef \
	  $(STAMPS)/fill flow/config.mk#DESIGN flow/extract.tcl -- \
	  $(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	    EXTRACT_ODB=5_3_fillcell.odb EXTRACT_SDC=5_1_grt.sdc EXTRACT_SPEF=5_4_eco_before.spef

eco: eco-extract
	$(STAMP) $(STAMPS)/eco $(RESULTS)/5_4_eco.odb \
	  $(STAMPS)/eco_extract flow/config.mk#DESIGN flow/config.mk#ROUTING flow/config.mk#ROUTED\ REPAIR \
	  flow/eco.tcl flow/eco_route.tcl flow/no_access_retry.sh flow/route_args.tcl flow/wire_check.tcl flow/sram_names.tcl \
	  constraints/func.sdc constraints/shift.sdc -- \
	  sh -c 'rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_placed.odb && \
	    $(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	    flow/no_access_retry.sh $(BUILD)/logs/asap7/cni_rx/base $(RESULTS)/5_4_eco_no_access.txt \
	      $(CURDIR)/flow/eco_route.tcl 5_4_eco_route $(ORFS_RUN) NUM_CORES=$(ROUTE_NUM_CORES) && \
	    cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb && rm -f $(STAMPS)/final'

# The routed DEF's short, unextended wire ends are split into paths of
# their own before streaming, since KLayout's DEF reader joins them and drops
# the extension of the segment before (route-7).
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
final: fill
	$(STAMP) $(STAMPS)/final $(RESULTS)/6_final.gds \
	  $(STAMPS)/fill flow/config.mk#DESIGN flow/config.mk#ROUTING flow/final_report.tcl flow/sram_names.tcl \
	  scripts/def_split_short_ends.py -- \
	  sh -c '$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	    python3 scripts/def_split_short_ends.py $(RESULTS)/6_final.def $(TECH_LEF) && \
	    $(ORFS) do-gds'

# HAND-OFF VIEWS
# Each timing model is written in a session of its own, with one corner's
# libraries loaded, from constraints that leave out the inputs' driving cell.
# The plain constraints are written in a session for each mode and corner,
# mode model being the constraints of the timing models. The models take the
# block's OCV as margins, measured under those constraints with the derates
# and without. The pin table also rewrites doc/pin_order.rst, which names the
# run given as PIN_TABLE_RUN. Every check runs before the target fails.
HANDOFF = build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_THREADS ?= 4
PIN_TABLE_RUN ?=
HANDOFF_RUN = $(ORFS_RUN) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_DIR=$(CURDIR)/$(HANDOFF) run
handoff: final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/cni_rx.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/cni_rx.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/cni_rx.spef
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    HANDOFF_CORNER=$$corner || exit 1; \
	done
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/pin_table.tcl RUN_LOG_NAME_STEM=handoff_pins \
	  PIN_TABLE_RUN="$(PIN_TABLE_RUN)"
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in func shift model; do \
	    $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner \
	      HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode || exit 1; \
	  done; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_margin.tcl RUN_LOG_NAME_STEM=handoff_margin_$$corner \
	    HANDOFF_CORNER=$$corner || exit 1; \
	  tclsh scripts/model_margin.tcl $(HANDOFF)/check/cni_rx_$${corner}_nominal.lib \
	    $(HANDOFF)/check/model_margins_$$corner.txt $(HANDOFF)/cni_rx_$$corner.lib || exit 1; \
	done
	status=0; \
	tclsh scripts/check_models.tcl $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/cni_rx_$(corner).lib) || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in func shift; do \
	    $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_handoff_sdc.tcl RUN_LOG_NAME_STEM=check_handoff_sdc_$${mode}_$$corner \
	      HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode || status=1; \
	  done; \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_model_timing.tcl RUN_LOG_NAME_STEM=check_model_timing_$$corner \
	    HANDOFF_CORNER=$$corner || status=1; \
	done; \
	scripts/expect_failures.sh "$(ORFS_RUN) NUM_CORES=$(HANDOFF_THREADS)" $(HANDOFF) || status=1; \
	exit $$status

# PORT TIMING
# The worst setup and hold path of each port group on the final database and
# its extraction, one session and one report a corner.
PORT_TIMING_CORNERS = slow fast
PORT_TIMING_THREADS ?= 4
.PHONY: port-timing
port-timing: final
	for corner in $(PORT_TIMING_CORNERS); do \
	  $(ORFS_RUN) NUM_CORES=$(PORT_TIMING_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl \
	    RUN_LOG_NAME_STEM=port_timing_$$corner PORT_TIMING_CORNER=$$corner || exit 1; \
	done

# SIGN-OFF
# The flow to GDS, signoff in both modes at both corners, our own checks
# of the targets that signoff does not measure, and the hand-off views.
# Every check runs, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which make release reads.
SIGNOFF_OUT = build/signoff/cni_rx
SIGNOFF_ARGS ?=
# The simulations, the views and the port timing run beside sign-off, and
# the targets after it, since they read its extractions. The four-state
# check runs on the synthesized netlist and again on the final one.
OWN_CHECKS_LOG = build/own_checks.log
FINAL_NETLIST = build/sim/netlists/6_final.v
signoff: final
	status=0; \
	( status=0; \
	  $(MAKE) -k scan-shift x-sim latency handoff port-timing || status=1; \
	  $(MAKE) x-sim XSIM_NETLIST=$(FINAL_NETLIST) XSIM_BUILD=build/sim/x_sim_final || status=1; \
	  exit $$status ) > $(OWN_CHECKS_LOG) 2>&1 & own=$$!; \
	signoff run signoff/cni_rx.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	cat $(OWN_CHECKS_LOG); \
	$(MAKE) targets || status=1; \
	exit $$status

# RELEASE
# The release bars compare the figures with runs/signoff.csv, so they run
# after a sign-off run that wrote the record, never in the same run.
release:
	signoff run signoff/cni_rx.toml --release -j 8 --out build/signoff/release

# CHECKS
ci-place: place check-constraints check-floorplan early

check-constraints: place
	$(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_func CHECK_MODE=func
	$(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_shift CHECK_MODE=shift

check-floorplan: place
	$(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early: place
	signoff run signoff/cni_rx.toml --early $(RESULTS)/3_3_place_gp.odb

# Every case in tests/cases must make its check fail.
check-cases: place
	scripts/expect_failures.sh "$(ORFS_RUN)"

layout-image: place
	$(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

layout-image-final: final
	$(ORFS_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image_final \
	  LAYOUT_STAGE=6_final

clean-flow:
	rm -rf $(BUILD)

# FUNCTION
# The Murphi models run outside CI (rumur from Debian's packages).
.PHONY: model function ci
model:
	$(MAKE) -C model

function:
	signoff run signoff/cni_rx.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# CONTINUOUS INTEGRATION
# The function checks and the flow share the machine: six and eight threads.
ci:
	$(MAKE) -j2 --output-sync=target function ci-place
	$(MAKE) check-cases x-sim x-sim-case x-sim-rtl x-sim-rtl-case latency latency-case

# OWN CHECKS
include scripts/sim.mk
include scripts/targets.mk
