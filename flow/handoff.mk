# Included by the Makefile after the layout stages and the own checks, whose
# outputs the hand-off copies. It reads the layouts in VIEW_DIR and TOP_DIR.

# The sign-off verdicts are those of the configurations named in
# HANDOFF_SIGNOFF. A release name, where given, heads source.txt.
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF ?= $(LEVELS)
HANDOFF_RELEASE ?= 3.2
HANDOFF_SESSIONS := $(HANDOFF_DIR)/sessions
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
corner_of = $(patsubst SS,WC,$(patsubst TT,TC,$(patsubst FF,BC,$(1))))
level_dir = $(if $(filter ccp_view,$(1)),$(VIEW_DIR),$(TOP_DIR))

.PHONY: handoff

# The routed netlist is written with the final database, by the same script.
build/ccp_view/6_final.v build/ccp_top/6_final.v: build/%/6_final.v: build/%/6_final.odb ;

# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(1)
endef

# $(call handoff_verdict_copy,TARGET,SOURCE) copies the log of an own check,
# which must end in its count with nothing failed.
define handoff_verdict_copy
$(1): $(2)
	@tail -n 1 $$< | grep -qE '^[0-9]+ passed, 0 failed$$$$' || { echo "$$< does not end with all passed"; exit 1; }
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(1)
endef

# partition
$(eval $(call handoff_copy,$(HANDOFF_DIR)/ccp_view/ccp_view.lef,$(VIEW_DIR)/ccp_view.lef))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/ccp_view/ccp_view.gds,$(VIEW_DIR)/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/ccp_view/ccp_view.v,$(VIEW_DIR)/6_final.v))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/ccp_view/ccp_view_$(corner).lib,$(VIEW_DIR)/ccp_view_$(corner).lib)))

# The kit has one set of extraction rules for every corner, so each corner's
# parasitics are the final extraction's.
$(foreach level,ccp_view ccp_top,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef,$(call level_dir,$(level))/6_final.spef))))

# top
$(eval $(call handoff_copy,$(HANDOFF_DIR)/ccp_top/ccp_top.v,$(TOP_DIR)/6_final.v))
$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/ccp_top/ccp_top_$(mode).sdc,constraints/ccp_top_$(mode).sdc)))

# The top's GDS must hold the views' layout, which the merge reports.
$(HANDOFF_DIR)/ccp_top/ccp_top.gds: $(TOP_DIR)/6_final.gds
	@grep -q '^gds: [1-9][0-9]* instances of ccp_view take their layout from' $<.log \
		|| { echo "$<.log does not show the views' layout merged into $<"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@
HANDOFF_FILES += $(HANDOFF_DIR)/ccp_top/ccp_top.gds

# Liberty models of the top, one corner a session, and its abstract with the
# SS model
HANDOFF_VIEW_ABSTRACT := $(VIEW_DIR)/ccp_view.lef $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_DIR)/ccp_view_$(corner).lib)
HANDOFF_TOP_INPUTS := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef constraints/ccp_top_func.sdc \
	flow/handoff_abstract.tcl $(FLOW_COMMON) $(HANDOFF_VIEW_ABSTRACT)

# $(call handoff_model,CORNER)
define handoff_model
@mkdir -p $(HANDOFF_SESSIONS)
DESIGN_NAME=ccp_top RESULTS_DIR=$(TOP_DIR) VIEW_RESULTS_DIR=$(VIEW_DIR) SDC_FILE=constraints/ccp_top_func.sdc NUM_CORES=$(THREADS) \
	CORNER=$(call corner_of,$(1)) HANDOFF_DIR=$(HANDOFF_DIR)/ccp_top HANDOFF_SESSION_DIR=$(HANDOFF_SESSIONS) \
	$(PNR) flow/handoff_abstract.tcl > $(HANDOFF_SESSIONS)/ccp_top_$(1).log 2>&1 \
	|| { tail -n 20 $(HANDOFF_SESSIONS)/ccp_top_$(1).log; exit 1; }
@grep '^handoff:' $(HANDOFF_SESSIONS)/ccp_top_$(1).log
endef

$(HANDOFF_DIR)/ccp_top/ccp_top_SS.lib $(HANDOFF_DIR)/ccp_top/ccp_top.lef &: $(HANDOFF_TOP_INPUTS)
	$(call handoff_model,SS)

$(HANDOFF_DIR)/ccp_top/ccp_top_TT.lib: $(HANDOFF_TOP_INPUTS)
	$(call handoff_model,TT)

$(HANDOFF_DIR)/ccp_top/ccp_top_FF.lib: $(HANDOFF_TOP_INPUTS)
	$(call handoff_model,FF)

HANDOFF_FILES += $(HANDOFF_DIR)/ccp_top/ccp_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ccp_top/ccp_top_$(corner).lib)
HANDOFF_SESSION_FILES := $(HANDOFF_SESSIONS)/ccp_top_bloated.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SESSIONS)/ccp_top_$(corner).log $(HANDOFF_SESSIONS)/ccp_top_model_$(corner).sdc)

# reports of the own checks
# The checks write their reports where they always do. They are run again
# only where a report is missing or older than the layouts that it reads, so
# after make signoff, which runs them, they are only copied. A check that
# fails stops the hand-off, now and later: its reports are kept for reading,
# and its log, which ends with the count of failures, is not copied.
HANDOFF_LAYOUTS := $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(VIEW_DIR)/6_final.v $(VIEW_DIR)/6_final.spef
FLAT_TIMING_REPORTS := $(foreach corner,SS FF,$(TIMING_DIR)/flat_timing_$(corner).log \
	$(foreach mode,$(HANDOFF_MODES),$(foreach kind,setup hold top_to_view_hold view_to_top_hold,$(TIMING_DIR)/flat_$(corner)_$(mode)_$(kind).rpt)))
CLOCK_REPORTS := $(TIMING_DIR)/clock_arrivals_SS.log $(TIMING_DIR)/clock_arrivals_SS_clk.rpt $(TIMING_DIR)/clock_arrivals_SS_hclk.rpt
POWER_REPORTS := $(POWER_DIR)/idle_power.log
.PRECIOUS: $(FLAT_TIMING_REPORTS) $(CLOCK_REPORTS) $(POWER_REPORTS)

$(FLAT_TIMING_REPORTS) &: $(HANDOFF_LAYOUTS) checks/flat_timing.tcl $(foreach mode,$(HANDOFF_MODES),constraints/ccp_top_$(mode).sdc)
	$(MAKE) --no-print-directory check-flat-timing

$(CLOCK_REPORTS) &: $(HANDOFF_LAYOUTS) checks/clock_arrivals.tcl constraints/ccp_top_func.sdc
	$(MAKE) --no-print-directory check-clocks

$(POWER_REPORTS) &: $(HANDOFF_LAYOUTS) checks/idle_power.tcl
	$(MAKE) --no-print-directory check-idle-power

$(foreach report,$(FLAT_TIMING_REPORTS) $(CLOCK_REPORTS),\
  $(eval $(call $(if $(filter %.log,$(report)),handoff_verdict_copy,handoff_copy),$(HANDOFF_DIR)/reports/timing/$(notdir $(report)),$(report))))
$(foreach report,$(POWER_REPORTS),\
  $(eval $(call handoff_verdict_copy,$(HANDOFF_DIR)/reports/power/$(notdir $(report)),$(report))))

# sign-off verdicts
# The verdict is taken only for the files that it judged: every input that
# the report lists must still hold what it held then. This runs on every
# call, since those inputs are not all known to make.
build/signoff/run/%/report.json:
	@echo "$@ is missing: the hand-off needs the verdict of make signoff"; exit 1

$(HANDOFF_DIR)/reports/signoff/%.txt $(HANDOFF_DIR)/reports/signoff/%.json &: build/signoff/run/%/report.json flow/handoff_verdict.tcl FORCE
	@mkdir -p $(@D)
	@tclsh flow/handoff_verdict.tcl $< $(HANDOFF_DIR)/reports/signoff/$*.txt
	cp $< $(HANDOFF_DIR)/reports/signoff/$*.json

HANDOFF_VERDICTS := $(foreach config,$(HANDOFF_SIGNOFF),$(HANDOFF_DIR)/reports/signoff/$(config).txt $(HANDOFF_DIR)/reports/signoff/$(config).json)

# source and manifest
# The old manifest goes first, so that a hand-off that stops half way leaves
# none, and the verdicts next, so that a stale one stops it before any
# session runs. Files that an earlier hand-off left and this one does not
# make are removed, so that the folder holds what the manifest lists.
HANDOFF_FILES := $(HANDOFF_VERDICTS) $(HANDOFF_FILES)

.PHONY: handoff-begin
handoff-begin:
	@rm -f $(HANDOFF_DIR)/manifest.tsv

$(HANDOFF_DIR)/manifest.tsv: handoff-begin $(HANDOFF_FILES) FORCE
	@{ $(if $(HANDOFF_RELEASE),echo "release $(HANDOFF_RELEASE)";) echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git --no-optional-locks status --porcelain); \
	  if [ -z "$$changes" ]; then echo "tree clean"; else echo "tree modified"; echo "$$changes"; fi; } > $(HANDOFF_DIR)/source.txt
	@find $(HANDOFF_DIR) -type f | sort > $@.found
	@printf '%s\n' $(HANDOFF_FILES) $(HANDOFF_SESSION_FILES) $(HANDOFF_DIR)/source.txt $@ $@.found | sort > $@.listed
	@comm -23 $@.found $@.listed | while read -r stray; do echo "removed $$stray"; rm -f "$$stray"; done
	@find $(HANDOFF_DIR) -mindepth 1 -type d -empty -delete
	@{ printf 'path\tbytes\tsha256\n'; \
	  for file in $(sort $(HANDOFF_FILES) $(HANDOFF_SESSION_FILES) $(HANDOFF_DIR)/source.txt); do \
	    test -f $$file || { echo "$$file is missing"; exit 1; }; \
	    printf '%s\t%s\t%s\n' "$${file#$(HANDOFF_DIR)/}" "$$(stat -c %s $$file)" "$$(sha256sum < $$file | cut -d ' ' -f 1)"; \
	  done; } > $@.new
	@rm -f $@.found $@.listed
	@mv $@.new $@
	@head -n $(if $(HANDOFF_RELEASE),3,2) $(HANDOFF_DIR)/source.txt
	@echo "$@: $$(($$(wc -l < $@) - 1)) files"

handoff: $(HANDOFF_DIR)/manifest.tsv
