THREADS ?= 4
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

empty :=
space := $(empty) $(empty)
comma := ,

LEVELS := ccp_view ccp_top

# kit views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQ_LIBS := $(SS_LIBS) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*

# design files, as the sign-off configurations list them
ccp_view_RTL := $(shell jq -r '.files[]' designs/ccp_view.json)
ccp_top_RTL := $(shell jq -r '.files[]' designs/ccp_top.json)
MODELS := models/fakeram_256x64.sv models/fakeregfile_128x64.sv

# units counted apart, boxes and resets
ccp_view_UNITS := ccp_view_queue ccp_view_cfg ccp_fma ccp_view_sched ccp_view_store ccp_view_cull ccp_view_result
ccp_top_UNITS := ccp_clock_reset ccp_ahb_slave ccp_cfg_regs ccp_cfg_seq ccp_batch_buf ccp_assembler ccp_merge
ccp_top_BOXES := ccp_view
ccp_view_RESETS := rst_n
ccp_top_RESETS := rst_n hresetn

# The top is synthesized against the view's black box. Setting this to the
# view's slow Liberty times the paths into the views as well.
ccp_top_LIBERTY ?=

ccp_view_NETLIST := build/ccp_view/synth/ccp_view.v
ccp_top_NETLIST := build/ccp_top/synth/ccp_top.v

include tools/tools.mk
include flow/stages.mk

# final views, as the layout stages name them
ccp_view_GDS ?= build/ccp_view/6_final.gds
ccp_top_GDS ?= build/ccp_top/6_final.gds

.PHONY: check-equivalence-final all bumps-check synth-view synth-top bench ci ci-reset ci-place-view ci-equivalence ci-early-view ci-early-top ci-floorplan signoff checks clean FORCE

all: $(foreach level,$(LEVELS),$($(level)_NETLIST) $($(level)_GDS)) $(VIEW_ABSTRACT)

# $(call signature,SETTINGS) writes the hash of the prerequisites' contents and
# of the settings to the target, and touches it only when the hash changes, so
# a stage depends on what its inputs hold and not on their dates.
define signature
@mkdir -p $(@D)
@{ printf '%s\n' '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# synthesis
define synthesis_rules
build/$(1)/synth/inputs.sig: $$($(1)_RTL) constraints/$(1)_func.sdc tools/synth.tcl $$(SS_LIBS) $$(MACRO_LIBS) $$($(1)_LIBERTY) FORCE
	$$(call signature,$$(TOOL_VERSIONS) $$($(1)_UNITS) $$($(1)_BOXES) $$($(1)_RESETS))

$$($(1)_NETLIST): build/$(1)/synth/inputs.sig
	@printf '%s\n' $$($(1)_RTL) > $$(@D)/sources.f
	$$(call synthesize,$(1))
	@grep -v '^#' $$(@D)/counts.txt | column -t -s '	'
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth-view: $(ccp_view_NETLIST)
synth-top: $(ccp_top_NETLIST)

# top-level testbench, one log a run
BENCH_TOP := $(shell jq -r '.bench.top' designs/ccp_top.json)
BENCH_FILES := $(shell jq -r '.bench.files[]' designs/ccp_top.json)
BENCH_RUNS := $(shell jq -r '.bench.plusargs | keys[]' designs/ccp_top.json)
BENCH_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' designs/ccp_top.json)

build/signoff/bench/inputs.sig: $(MODELS) $(ccp_top_RTL) $(BENCH_FILES) designs/ccp_top.json FORCE
	$(call signature,$(TOOL_VERSIONS))

build/signoff/bench/run%.pass: build/signoff/bench/inputs.sig
	$(call simulate,$*)
	tail -n 1 $@.log | grep -qx 'BENCH PASS' || { echo "$@.log does not end in BENCH PASS"; exit 1; }
	tail -n 1 $@.log > $@

bench: $(foreach run,$(BENCH_RUNS),build/signoff/bench/run$(run).pass)

# The committed case files must be what the case generator writes.
CASES_DIR ?= tests/cases
CASES_OUT := build/cases

.PHONY: cases-check
cases-check:
	@rm -rf $(CASES_OUT) && mkdir -p $(CASES_OUT)
	@python3 model/gen_cases.py --out $(CASES_OUT) > build/cases.log 2>&1 || { tail -n 20 build/cases.log; exit 1; }
	@written=0; differ=0; \
	for file in $(CASES_OUT)/*; do \
		test -f "$$file" || continue; \
		written=$$((written + 1)); \
		cmp -s $$file $(CASES_DIR)/$${file##*/} \
			|| { echo "$(CASES_DIR)/$${file##*/} differs from the generator's output, or is missing"; differ=$$((differ + 1)); }; \
	done; \
	test $$written -gt 0 || { echo "model/gen_cases.py wrote no case file"; exit 1; }; \
	test $$differ -eq 0 || exit 1; \
	echo "$$written case files in $(CASES_DIR) equal the generator's output"

# layouts, sources and results of the own checks and the hand-off
# Another copy of the layouts and sources can be checked by setting these. An
# empty CHECK_CASES leaves the testbench its own case folder.
VIEW_DIR ?= build/ccp_view
TOP_DIR ?= build/ccp_top
CHECKS_DIR ?= build/checks
CHECK_RTL ?= $(ccp_top_RTL)
CHECK_VIEW_RTL ?= $(ccp_view_RTL)
CHECK_BENCH ?= $(BENCH_FILES)
CHECK_CASES ?=

include tools/sim.mk tools/sim_unit.mk
include checks/timing.mk checks/scan.mk checks/power.mk checks/spares.mk checks/congestion.mk
include flow/handoff.mk checks/handoff_readback.mk
include flow/eco.mk checks/eco.mk

# equivalence of the placed view
build/eq/ccp_view/inputs.sig: $(ccp_view_PLACED_DEF) $(ccp_view_NETLIST) $(ccp_view_RTL) $(MACRO_LIBS) tools/strip_outputs.tcl FORCE
	$(call signature,$(TOOL_VERSIONS))

build/eq/ccp_view/verdict.txt: build/eq/ccp_view/inputs.sig
	$(call prove_equal,ccp_view,$(ccp_view_PLACED_DEF))

# equivalence of the routed view, an own check that reads the final layout
# as it stands
build/eq/ccp_view_final/verdict.txt: FORCE
	@test -f $(VIEW_DIR)/6_final.def || { echo "$(VIEW_DIR)/6_final.def is missing"; exit 1; }
	$(call prove_equal,ccp_view,$(VIEW_DIR)/6_final.def,$(CHECK_VIEW_RTL))

check-equivalence-final: build/eq/ccp_view_final/verdict.txt

include tools/fma_equivalence.mk

# continuous integration
SIGNOFF := signoff run -j $(THREADS)
CI_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := ci-function-view ci-function-top bench-offset-period units cases-check ci-reset synth-view ci-place-view ci-equivalence ci-early-view synth-top ci-early-top ci-floorplan

# Every step runs even after a failure, so that one run shows all that fails.
ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function-%:
	$(SIGNOFF) signoff/ccp_$*.toml --only $(CI_CHECKS) --out build/signoff/ci/ccp_$*

# Unit testbenches side by side, every one run even after a failure.
.PHONY: units
units:
	@$(MAKE) --no-print-directory -k -j $(UNIT_JOBS) $(UNIT_TARGETS) && echo "every unit bench passed" \
		|| { echo "a unit bench failed"; exit 1; }

# Hand mutants of the cull decision on infinite determinants, each on its own
# copy of the RTL. Fails when one survives.
CULL_MUTANTS_DIR ?= build/cull_mutants

.PHONY: cull-mutants
cull-mutants:
	python3 checks/cull_mutants.py --work $(CULL_MUTANTS_DIR) --jobs $(THREADS)

# The four-state reset check on the RTL needs no layout.
ci-reset:
	$(MAKE) --no-print-directory check-reset-x RESET_LEVELS=rtl

ci-place-view: $(ccp_view_PLACED_DEF)
	@mkdir -p build/signoff/ci
	DEF_FILE=$< $(OPENROAD) -exit checks/placed_design.tcl > build/signoff/ci/placed_design.log 2>&1 \
		|| { grep '^placed:' build/signoff/ci/placed_design.log | tail -n 20; exit 1; }
	@tail -n 1 build/signoff/ci/placed_design.log

ci-equivalence: build/eq/ccp_view/verdict.txt

ci-early-view: $(ccp_view_PLACED_DEF)
	$(SIGNOFF) signoff/ccp_view.toml --early $< --out build/signoff/early/ccp_view

# The view's abstract lets the top's early run time the paths into the views.
ci-early-top: $(ccp_top_NETLIST) $(VIEW_ABSTRACT)
	$(SIGNOFF) signoff/ccp_top.toml --early $< --out build/signoff/early/ccp_top

ci-floorplan: $(ccp_view_PLACED_DEF)
	$(FLOORPLAN_CHECK)

# The bump list is generated from the top's final DEF and must match the
# committed one.
build/ccp_top/bumps.toml: build/ccp_top/6_final.def flow/bumps.py
	python3 flow/bumps.py $< > $@

bumps-check: build/ccp_top/bumps.toml
	@cmp -s $< signoff/ccp_top.bumps.toml || { echo "signoff/ccp_top.bumps.toml differs from flow/bumps.py's output, $<"; exit 1; }

# sign-off, the view first, then the top, whose configuration reads the
# view's report from build/signoff/run, then the own checks, which run even
# when a level fails
signoff: all bumps-check
	@status=0; \
	$(SIGNOFF) signoff/ccp_view.toml --out build/signoff/run/ccp_view || status=1; \
	$(SIGNOFF) signoff/ccp_top.toml --out build/signoff/run/ccp_top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Every own check runs even after a failure, so that one run shows all that
# fails.
OWN_CHECKS := floorplan-check check-flat-timing check-clocks check-cells check-hold-classes check-scan check-spares check-reset-x check-idle-power check-equivalence-final

# $(call run_checks,CHECKS[,SETTINGS])
define run_checks
@passed=0; failed=0; for check in $(1); do \
	echo "== $$check"; \
	if $(MAKE) --no-print-directory $$check $(2); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "== $$check failed"; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

checks: $(ccp_view_NETLIST) $(ccp_top_NETLIST)
	tclsh checks/cell_counts.tcl
	$(call run_checks,$(OWN_CHECKS))

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)) build/signoff build/eq
