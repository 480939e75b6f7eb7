# Included by the Makefile after BENCH_TOP, BENCH_PERIOD_NS, CELL_MODELS,
# MODELS, PNR and the folders and sources of the checks are set.

POWER_DIR ?= $(CHECKS_DIR)/power
POWER_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
POWER_TOP_SPEF ?= $(TOP_DIR)/6_final.spef
POWER_VIEW_NETLIST ?= $(VIEW_DIR)/6_final.v
POWER_VIEW_SPEF ?= $(VIEW_DIR)/6_final.spef
POWER_IDEAL_CLOCKS ?= 0
POWER_THREADS ?= 3
POWER_BENCH := $(CHECK_BENCH)
POWER_RUN := +test=workload $(if $(CHECK_CASES),+cases=$(CHECK_CASES))

include tools/power_sim.mk

.PHONY: check-idle-power check-idle-power-placed check-idle-power-faults

# cell models
# The kit models its cells in RVT only. The LVT and SLVT cells of the
# netlists take copies of the same modules under their own names.
$(POWER_DIR)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@{ cat $^; for vt in L SL; do \
	  awk -v vt=$$vt '/^module /{keep = 1; sub(/_ASAP7_75t_R /, "_ASAP7_75t_" vt " ")} keep; /^endmodule/{keep = 0}' $^; \
	done; } > $@

# The layout's views are no prerequisites, so that this check never starts
# a layout stage. A signature of their contents takes their place.
define power_signature
@mkdir -p $(@D)
@sha256sum $(1) > $@.files
@sha256sum < $@.files > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(POWER_DIR)/netlists.sig: FORCE
	$(call power_signature,$(POWER_VIEW_NETLIST) $(POWER_TOP_NETLIST))

$(POWER_DIR)/sources.f: $(POWER_DIR)/cells.v $(MODELS) $(POWER_BENCH) $(POWER_DIR)/netlists.sig
	$(call list_sources,$<)

# workload on the netlists
$(POWER_DIR)/workload.log: $(POWER_DIR)/sources.f
	$(call simulate_gates,$@)
	@tail -n 1 $@ | grep -qx 'BENCH PASS' || { echo "$@ does not end in BENCH PASS"; exit 1; }

# $(call window_ps,FIGURE) is an edge of a window of the workload run in ps.
window_ps = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" {printf "%.0f", $$3 * 1000}' $(POWER_DIR)/workload.log)

$(POWER_DIR)/busy.saif: $(POWER_DIR)/workload.log
	$(call record_activity,$@,$(call window_ps,busy_start_ns),$(call window_ps,busy_end_ns))

$(POWER_DIR)/idle.saif: $(POWER_DIR)/workload.log
	$(call record_activity,$@,$(call window_ps,idle_start_ns),$(call window_ps,idle_end_ns))

# power at TT
POWER_CHECK = DESIGN_NAME=ccp_top RESULTS_DIR=$(TOP_DIR) VIEW_RESULTS_DIR=$(VIEW_DIR) POWER_DIR=$(POWER_DIR) \
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
	POWER_VIEW_NETLIST=$(POWER_VIEW_NETLIST) POWER_VIEW_SPEF=$(POWER_VIEW_SPEF) \
	POWER_IDEAL_CLOCKS=$(POWER_IDEAL_CLOCKS) $(PNR) checks/idle_power.tcl

check-idle-power check-idle-power-placed check-idle-power-faults: THREADS = $(POWER_THREADS)

check-idle-power: $(POWER_DIR)/busy.saif $(POWER_DIR)/idle.saif
	@$(POWER_CHECK) > $(POWER_DIR)/idle_power.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL|clocks are ideal|[0-9]+ passed)' $(POWER_DIR)/idle_power.log; \
	test $$status -eq 0

# Until the routed top exists, the placed top stands in, with placement
# estimates for its wires and ideal clocks.
POWER_PLACED_DIR := $(CHECKS_DIR)/power/placed

$(POWER_PLACED_DIR)/placed.sig: FORCE
	$(call power_signature,$(TOP_DIR)/4_place.odb checks/idle_power_placed.tcl)

$(POWER_PLACED_DIR)/ccp_top_placed.v $(POWER_PLACED_DIR)/ccp_top_placed.spef &: $(POWER_PLACED_DIR)/placed.sig
	@DESIGN_NAME=ccp_top RESULTS_DIR=$(TOP_DIR) VIEW_RESULTS_DIR=$(VIEW_DIR) CORNER=TC POWER_DIR=$(@D) \
	  $(PNR) checks/idle_power_placed.tcl > $(@D)/placed.log 2>&1 || { tail -n 20 $(@D)/placed.log; exit 1; }

check-idle-power-placed: $(POWER_PLACED_DIR)/ccp_top_placed.v $(POWER_PLACED_DIR)/ccp_top_placed.spef
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-idle-power POWER_DIR=$(POWER_PLACED_DIR) \
	  POWER_TOP_NETLIST=$(POWER_PLACED_DIR)/ccp_top_placed.v POWER_TOP_SPEF=$(POWER_PLACED_DIR)/ccp_top_placed.spef \
	  POWER_IDEAL_CLOCKS=1

# The check must fail on a missing window file and on an idle activity file
# in which the clock of u_view0 runs. Both runs pass when the check fails.
check-idle-power-faults: $(POWER_DIR)/busy.saif $(POWER_DIR)/idle.saif
	@mkdir -p $(POWER_DIR)/faults
	@awk '/^\(INSTANCE /{view = ($$0 == "(INSTANCE u_view0")} view && /^\(clk \(T0 /{sub(/\(TC [0-9]+\)/, "(TC 5400)")} {print}' \
	  $(POWER_DIR)/idle.saif > $(POWER_DIR)/faults/idle_view_clock.saif
	@for fault in "POWER_WINDOWS=$(POWER_DIR)/faults/missing.log" "POWER_IDLE_SAIF=$(POWER_DIR)/faults/idle_view_clock.saif"; do \
	  name=$${fault%%=*}; \
	  if env $$fault $(POWER_CHECK) > $(POWER_DIR)/faults/$$name.log 2>&1; then \
	    echo "the check passed with $$fault"; exit 1; \
	  fi; \
	  echo "with $$fault:"; grep -E '^(FAIL|[0-9]+ passed)' $(POWER_DIR)/faults/$$name.log; \
	done
