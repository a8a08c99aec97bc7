targets_default_goal := $(.DEFAULT_GOAL)

# TARGET CHECKS
# An empty TARGETS_SPEF_DIR estimates the parasitics from placement, for a
# database before routing, for example
#   make targets-gray TARGETS_ODB=build/flow/results/asap7/cni_rx/base/3_3_place_gp.odb TARGETS_SPEF_DIR=
FLOW_HOME ?= /opt/orfs/flow
TARGETS_RESULTS ?= build/flow/results/asap7/cni_rx/base
TARGETS_ODB ?= $(TARGETS_RESULTS)/6_final.odb
TARGETS_SPEF_DIR ?= build/signoff/cni_rx/parasitics
TARGETS_SDC ?= constraints/func.sdc
TARGETS_CORNERS ?= slow fast
TARGETS_BUILD ?= build/targets

TARGETS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
TARGETS_SCRIPTS := $(abspath $(dir $(TARGETS_MAKEFILE))targets)
TARGETS_CASES := $(abspath $(dir $(TARGETS_MAKEFILE))../tests/cases/targets)

# Runs a script in the flow's environment (Liberty lists, layer RC) with its
# log under $(TARGETS_BUILD)/logs.
TARGETS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(TARGETS_BUILD)) NUM_CORES=4 \
  TARGETS_SDC=$(abspath $(TARGETS_SDC)) run

TARGETS_DESIGN = TARGETS_ODB=$(abspath $(TARGETS_ODB)) \
  TARGETS_SPEF_DIR=$(if $(strip $(TARGETS_SPEF_DIR)),$(abspath $(TARGETS_SPEF_DIR)))

# $(1): script, run once for each corner; every corner runs before the verdict
define targets_by_corner
failed=0; \
for corner in $(TARGETS_CORNERS); do \
  $(TARGETS_RUN) RUN_SCRIPT=$(TARGETS_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$$corner \
    TARGETS_CORNER=$$corner $(TARGETS_DESIGN) || failed=1; \
done; \
exit $$failed
endef

TARGETS_CHECKS = targets-gray targets-clocks targets-slvt targets-utilization targets-m7

.PHONY: targets $(TARGETS_CHECKS) targets-cases

TARGETS_LOGS = $(TARGETS_BUILD)/logs/asap7/cni_rx/base
TARGETS_CHECK_LOGS = $(foreach corner,$(TARGETS_CORNERS),$(TARGETS_LOGS)/gray_bus_$(corner).log \
    $(TARGETS_LOGS)/clock_tree_$(corner).log) \
  $(TARGETS_LOGS)/slvt_share.log $(TARGETS_LOGS)/utilization.log $(TARGETS_LOGS)/m7_tracks.log

targets:
	@rm -f $(TARGETS_CHECK_LOGS); \
	mkdir -p $(TARGETS_BUILD); \
	failed=""; \
	for check in $(TARGETS_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(TARGETS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	cat $(TARGETS_CHECK_LOGS) 2>/dev/null | grep -E '^(TARGET|ERROR) ' > $(TARGETS_BUILD)/targets.txt; \
	echo "Summary in $(TARGETS_BUILD)/targets.txt:"; \
	grep -v ' PASS$$' $(TARGETS_BUILD)/targets.txt; \
	if [ -n "$$failed" ]; then echo "Failed:$$failed"; exit 1; fi; \
	echo "Every target passed"

targets-gray:
	$(call targets_by_corner,gray_bus)

targets-clocks:
	$(call targets_by_corner,clock_tree)

targets-slvt:
	$(TARGETS_RUN) RUN_SCRIPT=$(TARGETS_SCRIPTS)/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share $(TARGETS_DESIGN)

targets-utilization:
	$(TARGETS_RUN) RUN_SCRIPT=$(TARGETS_SCRIPTS)/utilization.tcl RUN_LOG_NAME_STEM=utilization $(TARGETS_DESIGN)

targets-m7:
	$(TARGETS_RUN) RUN_SCRIPT=$(TARGETS_SCRIPTS)/m7_tracks.tcl RUN_LOG_NAME_STEM=m7_tracks $(TARGETS_DESIGN)

# CASES
# Each case spoils a database and must make its check fail with the figure
# named. The design cases take TARGETS_CASE_ODB with parasitics estimated from
# placement, so that a moved cell shows. The M7 cases take a small routed
# database that tests/cases/targets/target_m7_synthetic.tcl writes.
TARGETS_CASE_ODB ?= $(TARGETS_ODB)
TARGETS_SYNTHETIC_ODB = $(abspath $(TARGETS_BUILD))/cases/m7_synthetic.odb

# $(1): case, $(2): check script, $(3): database, $(4): pattern of the
# expected line, $(5): more variables
define targets_case
log=$(TARGETS_BUILD)/cases/$(1).log; \
if $(TARGETS_RUN) RUN_SCRIPT=$(TARGETS_SCRIPTS)/$(2).tcl RUN_LOG_NAME_STEM=case_$(1) \
    TARGETS_ODB=$(abspath $(3)) TARGETS_SPEF_DIR= TARGETS_CORNER=slow \
    TARGETS_CASE=$(if $(wildcard $(TARGETS_CASES)/$(1).tcl),$(TARGETS_CASES)/$(1).tcl) $(5) > $$log 2>&1; then \
  echo "FAIL $(1): the check passed on a bad input"; failed=1; \
elif grep -Eq '$(4)' $$log; then \
  echo "PASS $(1): $$(grep -Em1 '$(4)' $$log)"; \
else \
  echo "FAIL $(1): no line matching '$(4)' in $$log"; failed=1; \
fi
endef

targets-cases:
	@mkdir -p $(TARGETS_BUILD)/cases
	@$(TARGETS_RUN) RUN_SCRIPT=$(TARGETS_CASES)/target_m7_synthetic.tcl RUN_LOG_NAME_STEM=case_m7_synthetic \
	  TARGETS_SYNTHETIC_ODB=$(TARGETS_SYNTHETIC_ODB) > $(TARGETS_BUILD)/cases/m7_synthetic.log 2>&1 || \
	  { echo "FAIL target_m7_synthetic: no database written (see $(TARGETS_BUILD)/cases/m7_synthetic.log)"; exit 1; }
	@if $(TARGETS_RUN) RUN_SCRIPT=$(TARGETS_SCRIPTS)/m7_tracks.tcl RUN_LOG_NAME_STEM=case_m7_legal \
	    TARGETS_ODB=$(TARGETS_SYNTHETIC_ODB) TARGETS_CASE= > $(TARGETS_BUILD)/cases/m7_legal.log 2>&1; then \
	  echo "PASS target_m7_synthetic: the legal database passes"; \
	else \
	  echo "FAIL target_m7_synthetic: the legal database fails (see $(TARGETS_BUILD)/cases/m7_legal.log)"; exit 1; \
	fi
	@failed=0; \
	$(call targets_case,target_gray_far_flop,gray_bus,$(TARGETS_CASE_ODB),^TARGET gray_skew_ps/g_lane\[1\]\S* [0-9.]+ 120 FAIL$$); \
	$(call targets_case,target_gray_bus_lost,gray_bus,$(TARGETS_CASE_ODB),^TARGET gray_bus_count/slow 3 4 FAIL$$); \
	$(call targets_case,target_clock_far_flop,clock_tree,$(TARGETS_CASE_ODB),^TARGET clock_skew_ps/rx_clk0/slow [0-9.]+ 80 FAIL$$); \
	$(call targets_case,target_slvt_swapped,slvt_share,$(TARGETS_CASE_ODB),^TARGET slvt_cell_pct [0-9.]+ 28 FAIL$$); \
	$(call targets_case,target_utilization_core_shrunk,utilization,$(TARGETS_CASE_ODB),^TARGET core_utilization_pct [0-9.]+ 80 FAIL$$); \
	$(call targets_case,target_spef_missing,gray_bus,$(TARGETS_CASE_ODB),^ERROR missing or empty file .*/slow.spef$$,TARGETS_SPEF_DIR=$(abspath $(TARGETS_BUILD))/cases/no_parasitics); \
	$(call targets_case,target_m7_reserved_wire,m7_tracks,$(TARGETS_SYNTHETIC_ODB),^TARGET m7_reserved_tracks_with_signal [1-9].* FAIL$$); \
	$(call targets_case,target_m7_no_reservation,m7_tracks,$(TARGETS_SYNTHETIC_ODB),^TARGET m7_unreserved_track_pct [0-9.]+ [0-9.]+ FAIL$$); \
	exit $$failed

.DEFAULT_GOAL := $(or $(targets_default_goal),targets)
