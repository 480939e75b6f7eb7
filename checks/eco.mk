# Own checks and hand-off of the ECO. Included by the Makefile after
# flow/eco.mk. Each target runs the base release's target with the folders and
# sources of the ECO.

ECO_VIEW_DIR ?= $(ECO_DIR)/ccp_view
ECO_TOP_DIR ?= $(ECO_DIR)/ccp_top
ECO_CHECKS_DIR ?= build/checks/eco
ECO_HANDOFF_DIR ?= build/handoff-2.2
ECO_RELEASE ?= 2.2
ECO_SIGNOFF ?= ccp_view_eco ccp_top_eco

ECO_CHECK_SETTINGS = VIEW_DIR=$(ECO_VIEW_DIR) TOP_DIR=$(ECO_TOP_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) \
	CHECK_RTL='$(ECO_ccp_top_RTL)' CHECK_VIEW_RTL='$(ECO_ccp_view_RTL)' \
	CHECK_BENCH='$(addprefix $(ECO_SOURCE)/,$(BENCH_FILES))' CHECK_CASES=$(ECO_SOURCE)/tests/cases/
# The ECO's top, being the base top, can only be OPEN on sign-off's frozen
# check (runs/metal_eco.rst).
ECO_HANDOFF_SETTINGS = $(ECO_CHECK_SETTINGS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_RELEASE=$(ECO_RELEASE) \
	HANDOFF_SIGNOFF='$(ECO_SIGNOFF)' HANDOFF_OPEN=ccp_top_eco

# The placed top, which some checks read, is the base one.
ECO_TOP_COPIES := 4_place.odb

$(foreach file,$(ECO_TOP_COPIES),$(ECO_DIR)/ccp_top/$(file)): $(ECO_DIR)/ccp_top/%: build/ccp_top/%
	@mkdir -p $(@D)
	cp $< $@

eco-top: $(foreach file,$(ECO_TOP_COPIES),$(ECO_DIR)/ccp_top/$(file))

# The ECO has no placed DEFs, so its floorplan rules are checked on the final
# ones, and the equivalence of its view is proved against the patched RTL.
ECO_OWN_CHECKS = $(patsubst floorplan-check,floorplan-check-final,$(OWN_CHECKS:check-equivalence-final=check-equivalence-eco)) check-eco-top-unchanged

# equivalence of the ECO view with the patched RTL, with the hints of the
# patched RTL's synthesis
ECO_VIEW_HINTS := $(ECO_DIR)/ccp_view/synth/hints

build/eq/ccp_view_eco/verdict.txt: $(ECO_SOURCE)/applied $(ECO_DIR)/ccp_view/synth/ccp_view.v FORCE
	@test -f $(ECO_VIEW_DIR)/6_final.def || { echo "$(ECO_VIEW_DIR)/6_final.def is missing"; exit 1; }
	$(call prove_equal,ccp_view,$(ECO_VIEW_DIR)/6_final.def,$(ECO_ccp_view_RTL),$(ECO_VIEW_HINTS))

check-equivalence-eco: build/eq/ccp_view_eco/verdict.txt

.PHONY: check-equivalence-eco floorplan-check-final eco-checks eco-handoff eco-check-handoff eco-check-handoff-bad-inputs

# floorplan and scan rules on the final DEFs
# A final DEF keeps no record of the scan insertion, so the starting
# utilization is taken from the base scan stage, which the ECO keeps.
floorplan-check-final:
	@status=0; \
	DESIGN_NAME=ccp_view RESULTS_DIR=$(VIEW_DIR) SCAN_DEF=build/ccp_view/2_scan.def DEF_FILE=$(VIEW_DIR)/6_final.def \
		$(OPENROAD) -exit checks/floorplan_check.tcl || status=1; \
	DESIGN_NAME=ccp_top RESULTS_DIR=$(TOP_DIR) VIEW_RESULTS_DIR=$(VIEW_DIR) SCAN_DEF=build/ccp_top/2_scan.def \
		DEF_FILE=$(TOP_DIR)/6_final.def VIEW_LEF=$(VIEW_DIR)/ccp_view.lef $(OPENROAD) -exit checks/floorplan_check.tcl || status=1; \
	exit $$status

eco-checks: $(ECO_SOURCE)/applied
	tclsh checks/cell_counts.tcl $(ECO_VIEW_DIR) build/ccp_top
	$(call run_checks,$(ECO_OWN_CHECKS),$(ECO_CHECK_SETTINGS))

eco-handoff: $(ECO_SOURCE)/applied
	@$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_SETTINGS)

eco-check-handoff:
	@$(MAKE) --no-print-directory check-handoff $(ECO_HANDOFF_SETTINGS)

eco-check-handoff-bad-inputs:
	@$(MAKE) --no-print-directory check-handoff-bad-inputs $(ECO_HANDOFF_SETTINGS)

# The ECO's top must be the base top. Sign-off's frozen check refuses a final
# layout equal to its start, so this comparison stands in for it
# (runs/metal_eco.rst).
ECO_TOP_UNCHANGED := 6_final.def 6_final.v 6_final.spef

# $(call top_unchanged,START_DIR,FINAL_DIR)
define top_unchanged
failed=0; \
for file in $(ECO_TOP_UNCHANGED); do \
	if cmp -s $(1)/$$file $(2)/$$file; then echo "PASS $$file: $(2)/$$file equals $(1)/$$file"; \
	else echo "FAIL $$file: $(2)/$$file differs from $(1)/$$file, or one is missing"; failed=$$((failed + 1)); fi; \
done; \
echo "$$(( $(words $(ECO_TOP_UNCHANGED)) - failed )) passed, $$failed failed"; \
test $$failed -eq 0
endef

check-eco-top-unchanged:
	@$(call top_unchanged,build/ccp_top,$(ECO_TOP_DIR))

# A copy with one placement moved must fail.
check-eco-top-unchanged-bad-inputs:
	@rm -rf $(ECO_DIR)/bad_top && mkdir -p $(ECO_DIR)/bad_top
	@cp $(foreach file,$(ECO_TOP_UNCHANGED),$(ECO_TOP_DIR)/$(file)) $(ECO_DIR)/bad_top/
	@sed -i '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $(ECO_DIR)/bad_top/6_final.def
	@if ( $(call top_unchanged,build/ccp_top,$(ECO_DIR)/bad_top) ) > $(ECO_DIR)/bad_top/check.log 2>&1; \
	then echo "check-eco-top-unchanged passed a moved cell"; exit 1; \
	else grep '^FAIL' $(ECO_DIR)/bad_top/check.log; echo "check-eco-top-unchanged fails on a moved cell, as it must"; fi

.PHONY: check-eco-top-unchanged check-eco-top-unchanged-bad-inputs
