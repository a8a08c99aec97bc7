sim_default_goal := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
SIM_BUILD ?= build/sim
SIM_RESULTS ?= build/flow/results/asap7/cni_rx/base
SIM_MODELS ?= tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v
ASAP7_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
export ASAP7_LEF ?= $(FLOW_HOME)/platforms/asap7/lef

.PHONY: scan-shift scan-shift-case x-sim x-sim-case x-sim-rtl x-sim-rtl-case latency latency-case \
        sim-cases

# CELL MODELS
# The kit has cell models for RVT only. The run-time copy repeats them for LVT and SLVT by name,
# and gives every flop and latch output 20 ps, so that a zero-delay clock tree or clock gate can
# never race the data that it clocks.
SIM_CELLS = $(SIM_BUILD)/cells/asap7_cells.v

$(SIM_CELLS): scripts/sim.mk
	@test -d $(ASAP7_VERILOG) || { echo "FAIL no cell models in $(ASAP7_VERILOG)"; exit 2; }
	mkdir -p $(@D)
	for vt in R L SL; do \
	  cat $(ASAP7_VERILOG)/asap7sc7p5t_*_RVT_*.v $(ASAP7_VERILOG)/empty.v \
	    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	          -e 's/buf (\(QN*\), int_fwire_\(IQN*\));/buf #0.02 (\1, int_fwire_\2);/'; \
	done > $@.tmp
	mv $@.tmp $@

# Netlist of any database of the flow, for example
# make scan-shift SCAN_NETLIST=build/sim/netlists/3_3_place_gp.v
$(SIM_BUILD)/netlists/%.v: $(SIM_RESULTS)/%.odb
	mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' > $(@D)/$*.tcl
	openroad -no_init -exit $(@D)/$*.tcl > $(@D)/$*.log 2>&1 || { echo "FAIL cannot write $@"; exit 2; }

# SCAN SHIFT
SCAN_NETLIST ?= $(SIM_RESULTS)/6_final.v
SCAN_BUILD = $(SIM_BUILD)/scan_shift

scan-shift: $(SIM_CELLS) $(filter $(SIM_BUILD)/%,$(SCAN_NETLIST))
	scripts/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_BUILD)/run $(SIM_CELLS) $(SIM_MODELS)

scan-shift-case: $(SIM_CELLS) $(filter $(SIM_BUILD)/%,$(SCAN_NETLIST))
	@test -n "$(wildcard tests/cases/scan_*.sed)" || { echo "FAIL no scan cases"; exit 2; }
	@status=0; for case in tests/cases/scan_*.sed; do \
	  scripts/scan_shift/run.sh --case $$case $(SCAN_NETLIST) $(SCAN_BUILD)/$$(basename $$case .sed) \
	    $(SIM_CELLS) $(SIM_MODELS) || status=1; \
	done; exit $$status

# X SIMULATION
XSIM_NETLIST ?= $(SIM_RESULTS)/1_2_yosys.v
XSIM_BUILD = $(SIM_BUILD)/x_sim

x-sim: $(SIM_CELLS) $(filter $(SIM_BUILD)/%,$(XSIM_NETLIST))
	scripts/x_sim/run.sh $(XSIM_NETLIST) $(XSIM_BUILD)/run $(SIM_CELLS) $(SIM_MODELS)

x-sim-case: $(SIM_CELLS) $(filter $(SIM_BUILD)/%,$(XSIM_NETLIST))
	@test -n "$(wildcard tests/cases/xsim_*.sed)" || { echo "FAIL no x-sim cases"; exit 2; }
	@status=0; for case in tests/cases/xsim_*.sed; do \
	  scripts/x_sim/run.sh --case $$case $(XSIM_NETLIST) $(XSIM_BUILD)/$$(basename $$case .sed) \
	    $(SIM_CELLS) $(SIM_MODELS) || status=1; \
	done; exit $$status

# The same bench on the RTL. It is X-optimistic, so it does not stand in for the netlist run.
XSIM_SOURCES ?= $(sort $(wildcard rtl/*.sv))

x-sim-rtl: $(SIM_CELLS)
	scripts/x_sim/run.sh --rtl $(XSIM_BUILD)/rtl $(SIM_CELLS) $(SIM_MODELS) $(XSIM_SOURCES)

x-sim-rtl-case: $(SIM_CELLS)
	@test -n "$(wildcard tests/cases/xsim_*.sed)" || { echo "FAIL no x-sim cases"; exit 2; }
	@status=0; for case in tests/cases/xsim_*.sed; do \
	  scripts/x_sim/run.sh --rtl --case $$case $(XSIM_BUILD)/rtl_$$(basename $$case .sed) \
	    $(SIM_CELLS) $(SIM_MODELS) $(XSIM_SOURCES) || status=1; \
	done; exit $$status

# LATENCY
LATENCY_SOURCES ?= $(sort $(wildcard rtl/*.sv))
LATENCY_LIMIT ?= 15
LATENCY_BUILD = $(SIM_BUILD)/latency

latency: $(SIM_CELLS)
	scripts/latency/run.sh $(LATENCY_BUILD)/run "+limit=$(LATENCY_LIMIT)" $(SIM_CELLS) $(SIM_MODELS) $(LATENCY_SOURCES)

latency-case: $(SIM_CELLS)
	@test -n "$(wildcard tests/cases/latency_*.args)" || { echo "FAIL no latency cases"; exit 2; }
	@status=0; for case in tests/cases/latency_*.args; do \
	  scripts/latency/run.sh --case $$case $(LATENCY_BUILD)/$$(basename $$case .args) "" \
	    $(SIM_CELLS) $(SIM_MODELS) $(LATENCY_SOURCES) || status=1; \
	done; exit $$status

# Every case above must make its check fail.
sim-cases: scan-shift-case x-sim-case x-sim-rtl-case latency-case

# Included anywhere in a makefile, this fragment leaves the default goal as it was.
.DEFAULT_GOAL := $(sim_default_goal)
