# Release 2.2 is a metal-only ECO on the routed view of release 2.1. The
# patches in eco/ change a copy of the sources under build/eco/src, and the
# ECO stage rewires spare cells in a copy of 2.1's final view database under
# build/eco. The top's database is 2.1's, read with the ECO view.

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl model tb tests models designs
ECO_TREE_FILES := $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*')

# patched sources
# The design descriptions are rewritten to name the copy, and every bench run
# reads its case files from the copy's tests/cases.
$(ECO_DIR)/src.sig: $(ECO_TREE_FILES) $(ECO_PATCHES) FORCE
	$(call signature,)

ECO_DESIGN_EDIT := .files |= map($$root + .) | .bench.files |= map($$root + .) | .bench.data |= map($$root + .) \
	| .bench.plusargs |= map(. + " " + $$cases) | .model = $$root + .model

$(ECO_SOURCE)/applied: $(ECO_DIR)/src.sig
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_TREES) $(ECO_SOURCE)/
	@for patch_file in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch_file \
			|| { echo "$$patch_file does not apply"; exit 1; }; \
	done
	@for level in $(LEVELS); do \
		jq --arg root $(ECO_SOURCE)/ --arg cases "+cases=$(ECO_SOURCE)/tests/cases/" '$(ECO_DESIGN_EDIT)' \
			$(ECO_SOURCE)/designs/$$level.json > $(ECO_SOURCE)/designs/$$level.json.new \
			&& jq -e '.' $(ECO_SOURCE)/designs/$$level.json.new > /dev/null \
			|| { echo "cannot rewrite designs/$$level.json"; exit 1; }; \
		mv $(ECO_SOURCE)/designs/$$level.json.new $(ECO_SOURCE)/designs/$$level.json; \
	done
	@echo "$(words $(ECO_PATCHES)) patches applied to $(ECO_SOURCE)"
	@cd $(ECO_SOURCE) && find . -type f -not -name applied | sort | xargs sha256sum > applied

eco-source: $(ECO_SOURCE)/applied

ECO_ccp_view_RTL = $(addprefix $(ECO_SOURCE)/,$(ccp_view_RTL))
ECO_ccp_top_RTL = $(addprefix $(ECO_SOURCE)/,$(ccp_top_RTL))

# synthesis of the patched view, the source of the functional patch and the
# reference of the ECO's equivalence checks, never placed
$(ECO_DIR)/ccp_view/synth/inputs.sig: $(ECO_SOURCE)/applied constraints/ccp_view_func.sdc tools/synth.tcl $(SS_LIBS) $(MACRO_LIBS) FORCE
	$(call signature,$(TOOL_VERSIONS) $(ccp_view_UNITS) $(ccp_view_BOXES) $(ccp_view_RESETS))

$(ECO_DIR)/ccp_view/synth/ccp_view.v: $(ECO_DIR)/ccp_view/synth/inputs.sig
	@printf '%s\n' $(ECO_ccp_view_RTL) > $(@D)/sources.f
	$(call synthesize,ccp_view)
	@grep -v '^#' $(@D)/counts.txt | column -t -s '	'

eco-synth: $(ECO_DIR)/ccp_view/synth/ccp_view.v

.PHONY: eco eco-source eco-synth

# unit benches on the patched sources
eco-units: $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory units UNIT_ROOT=$(ECO_SOURCE)/ UNIT_BUILD=$(ECO_DIR)/unit

.PHONY: eco-units

# function checks of the patched RTL in CI, as for 2.1's
ECO_CI_CHECKS := lock,design,bench,mutants

ci-eco-%: $(ECO_SOURCE)/applied
	$(SIGNOFF) signoff/ccp_$*_eco.toml --only $(ECO_CI_CHECKS) --out build/signoff/ci/ccp_$*_eco

# The patched case files must be what the patched generator writes.
eco-cases-check: $(ECO_SOURCE)/applied
	@rm -rf $(ECO_DIR)/cases && mkdir -p $(ECO_DIR)/cases
	@python3 $(ECO_SOURCE)/model/gen_cases.py --out $(ECO_DIR)/cases > $(ECO_DIR)/cases.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/cases.log; exit 1; }
	@for file in $(ECO_DIR)/cases/*.hex; do \
		cmp -s $$file $(ECO_SOURCE)/tests/cases/$$(basename $$file) \
			|| { echo "$$(basename $$file) differs from the patched generator's output"; exit 1; }; \
	done
	@echo "$$(ls $(ECO_DIR)/cases/*.hex | wc -l) case files equal the patched generator's output"

.PHONY: eco-cases-check

# functional patch
# The pins of 2.1's routed view that, tied to a constant, give the patched
# function, found against the synthesized patched RTL. The determinants are
# drawn from zeros, infinities, NaNs and finite values.
ECO_FLOAT_BUS := (g_lane\[\d\]\.u_fma\.s4_result)\[(\d+)\]\$$.*

$(ECO_DIR)/ccp_view/ties.tcl: build/ccp_view/6_final.def $(ECO_DIR)/ccp_view/synth/ccp_view.v flow/eco_patch.py
	@mkdir -p $(@D)
	python3 flow/eco_patch.py --netlist build/ccp_view/6_final.v --reference $(ECO_DIR)/ccp_view/synth/ccp_view.v \
		--liberty '$(LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*' --float-bus '$(ECO_FLOAT_BUS)' --hold scan_en=0 \
		--out $@ > $(@D)/ties.log 2>&1 || { tail -n 20 $(@D)/ties.log; rm -f $@; exit 1; }
	@grep '^patch:' $(@D)/ties.log

# $(call eco_stage,LEVEL,SCRIPT,STAGE[,CORNER[,CORNERS]]) runs one ECO script
# of a level on 2.1's final database of that level.
define eco_stage
@mkdir -p $(ECO_DIR)/$(1)
DESIGN_NAME=$(1) RESULTS_DIR=$(ECO_DIR)/$(1) START_DIR=build/$(1) ECO_TIES=$(ECO_DIR)/$(1)/ties.tcl \
	SYNTH_NETLIST_FILES=$($(1)_NETLIST) SDC_FILE=constraints/$(1)_func.sdc NUM_CORES=$(THREADS) \
	CORNER=$(or $(4),WC) CORNERS='$(5)' \
	$(PNR) flow/$(2).tcl > $(ECO_DIR)/$(1)/$(3).log 2>&1 \
	|| { tail -n 20 $(ECO_DIR)/$(1)/$(3).log; exit 1; }
endef

# view: the tied pins rewired to spare tie cells, then their nets routed
# with every other wire held
$(ECO_DIR)/ccp_view/6_final.sig: build/ccp_view/6_final.odb $(ECO_DIR)/ccp_view/ties.tcl constraints/ccp_view_func.sdc \
  flow/eco_view.tcl flow/eco_route.tcl flow/eco.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

$(ECO_DIR)/ccp_view/6_final.odb $(ECO_DIR)/ccp_view/6_final.def $(ECO_DIR)/ccp_view/6_final.spef &: \
  $(ECO_DIR)/ccp_view/6_final.sig
	$(call eco_stage,ccp_view,eco_view,6_eco)
	@grep '^eco:' $(ECO_DIR)/ccp_view/6_eco.log
	$(call eco_stage,ccp_view,eco_route,6_final,WC,$(REPAIR_CORNERS))
	@grep '^eco:' $(ECO_DIR)/ccp_view/6_final.log

# view abstract of the ECO, one corner a run
$(ECO_DIR)/ccp_view/abstract.sig: $(ECO_DIR)/ccp_view/6_final.odb $(ECO_DIR)/ccp_view/6_final.spef \
  constraints/ccp_view_func.sdc flow/abstract.tcl $(FLOW_COMMON) FORCE
	$(call signature,$(TOOL_VERSIONS))

ECO_VIEW_ABSTRACT := $(ECO_DIR)/ccp_view/ccp_view.lef $(foreach corner,SS TT FF,$(ECO_DIR)/ccp_view/ccp_view_$(corner).lib)

$(ECO_DIR)/ccp_view/ccp_view_SS.lib $(ECO_DIR)/ccp_view/ccp_view.lef $(ECO_DIR)/ccp_view/ccp_view_SS.clock.tcl &: \
  $(ECO_DIR)/ccp_view/abstract.sig
	$(call eco_stage,ccp_view,abstract,7_abstract_SS,WC)

$(ECO_DIR)/ccp_view/ccp_view_TT.lib: $(ECO_DIR)/ccp_view/abstract.sig
	$(call eco_stage,ccp_view,abstract,7_abstract_TT,TC)

$(ECO_DIR)/ccp_view/ccp_view_FF.lib: $(ECO_DIR)/ccp_view/abstract.sig
	$(call eco_stage,ccp_view,abstract,7_abstract_FF,BC)

# GDS of the ECO view, and the top's GDS of 2.1's top with it
$(ECO_DIR)/ccp_view/6_final.gds: $(ECO_DIR)/ccp_view/6_final.def flow/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" \
		-rd empty_cells="$(GDS_EMPTY_CELLS)" -r flow/merge_gds.py > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }
	@grep '^gds:' $@.log

$(ECO_DIR)/ccp_top/6_final.gds: build/ccp_top/6_final.def $(ECO_DIR)/ccp_view/6_final.gds $(ECO_DIR)/ccp_view/ccp_view.lef flow/merge_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO_DIR)/ccp_view/ccp_view.lef" -rd cell_gds="$(CELL_GDS)" \
		-rd block_gds=$(ECO_DIR)/ccp_view/6_final.gds -rd empty_cells="$(GDS_EMPTY_CELLS)" -r flow/merge_gds.py > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }
	@grep '^gds:' $@.log

eco-view: $(ECO_DIR)/ccp_view/6_final.def $(ECO_DIR)/ccp_view/6_final.gds $(ECO_VIEW_ABSTRACT)
eco-top: $(ECO_DIR)/ccp_top/6_final.gds
eco: eco-synth eco-view eco-top

.PHONY: eco-view eco-top

# Hand mutants of the patched cull decision through the view's unit
# testbench and every run of the top-level testbench. Fails when one survives.
eco-mutants: $(ECO_SOURCE)/applied
	python3 eco/cull_mutants.py --source $(ECO_SOURCE) --work $(ECO_DIR)/mutants --jobs $(THREADS)

.PHONY: eco-mutants
