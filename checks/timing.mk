# flat timing, clock arrivals and cell mix of the whole design

TIMING_DIR := $(CHECKS_DIR)/timing
TIMING_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# Until the top is routed, TIMING_TOP_STAGE=4_place times it from its placed
# database, with parasitics estimated from the placement.
TIMING_TOP_STAGE ?= 6_final
ifeq ($(TIMING_TOP_STAGE),6_final)
TIMING_TOP_NETLIST := $(TOP_DIR)/6_final.v
TIMING_TOP_SPEF := $(TOP_DIR)/6_final.spef
else
TIMING_TOP_NETLIST := $(TIMING_DIR)/ccp_top_$(TIMING_TOP_STAGE).v
TIMING_TOP_SPEF := $(TIMING_DIR)/ccp_top_$(TIMING_TOP_STAGE).spef
endif
TIMING_TOP_DEF := $(TOP_DIR)/$(TIMING_TOP_STAGE).def
TIMING_VIEW := $(VIEW_DIR)/6_final

# $(call timing_inputs,TOP_NETLIST,TOP_SPEF,VIEW_SPEF)
timing_inputs = TOP_NETLIST=$(1) TOP_SPEF=$(2) VIEW_NETLIST=$(TIMING_VIEW).v VIEW_SPEF=$(3)
TIMING_INPUTS = $(call timing_inputs,$(TIMING_TOP_NETLIST),$(TIMING_TOP_SPEF),$(TIMING_VIEW).spef)
TIMING_TOP_FILES := $(if $(filter-out 6_final,$(TIMING_TOP_STAGE)),$(TIMING_TOP_NETLIST) $(TIMING_TOP_SPEF))

# $(call flat_check,SCRIPT,CORNER,LOG,INPUTS[,SETTINGS]) runs one check of the
# flat design in the router and prints its figures and verdicts, or the end of
# the log where the check did not finish.
define flat_check
( RESULTS_DIR=$(TOP_DIR) VIEW_RESULTS_DIR=$(VIEW_DIR) NUM_CORES=$(TIMING_THREADS) CORNER=$(2) REPORT_DIR=$(TIMING_DIR) $(4) $(5) \
	$(PNR) checks/$(1).tcl > $(3) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|(SS|FF)[ _]|[0-9]+ passed)' $(3); \
	grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(3) || tail -n 20 $(3); \
	exit $$status )
endef

# The checks read the layouts as they stand and never rebuild them, so they
# name no layout stage as a prerequisite. A missing input fails the check.
.PHONY: check-flat-timing check-clocks check-cells check-timing-bad-inputs check-hold-classes check-hold-classes-bad-inputs

check-flat-timing: $(TIMING_TOP_FILES)
	@mkdir -p $(TIMING_DIR)
	@status=0; \
	$(call flat_check,flat_timing,WC,$(TIMING_DIR)/flat_timing_SS.log,$(TIMING_INPUTS)) || status=1; \
	$(call flat_check,flat_timing,BC,$(TIMING_DIR)/flat_timing_FF.log,$(TIMING_INPUTS)) || status=1; \
	exit $$status

# The limits apply at SS. The FF run gives the same figures for information.
check-clocks: $(TIMING_TOP_FILES)
	@mkdir -p $(TIMING_DIR)
	@status=0; \
	$(call flat_check,clock_arrivals,WC,$(TIMING_DIR)/clock_arrivals_SS.log,$(TIMING_INPUTS)) || status=1; \
	$(call flat_check,clock_arrivals,BC,$(TIMING_DIR)/clock_arrivals_FF.log,$(TIMING_INPUTS)) || status=1; \
	exit $$status

check-cells:
	@mkdir -p $(TIMING_DIR)
	@TOP_DEF=$(TIMING_TOP_DEF) VIEW_DEF=$(TIMING_VIEW).def tclsh checks/cell_mix.tcl > $(TIMING_DIR)/cell_mix.log 2>&1; \
	status=$$?; cat $(TIMING_DIR)/cell_mix.log; exit $$status

# netlist and estimated parasitics of an unrouted top
# The top's database is read as it stands and never rebuilt from here, since
# its later stages are built from it. Both files are written on every call.
$(TIMING_DIR)/ccp_top_%.v $(TIMING_DIR)/ccp_top_%.spef: FORCE
	@mkdir -p $(@D)
	@test -f $(TOP_DIR)/$*.odb || { echo "$(TOP_DIR)/$*.odb is missing"; exit 1; }
	@printf '%s\n' 'source flow/load.tcl' 'read_db $(TOP_DIR)/$*.odb' 'source $$SET_RC_TCL' \
		'estimate_parasitics -placement -spef_file $(TIMING_DIR)/ccp_top_$*.spef' \
		'write_verilog -remove_cells {$(PHYSICAL_CELLS)} $(TIMING_DIR)/ccp_top_$*.v' > $(TIMING_DIR)/ccp_top_$*.tcl
	DESIGN_NAME=ccp_top RESULTS_DIR=$(TOP_DIR) VIEW_RESULTS_DIR=$(VIEW_DIR) NUM_CORES=$(TIMING_THREADS) \
		$(PNR) $(TIMING_DIR)/ccp_top_$*.tcl > $(TIMING_DIR)/ccp_top_$*.log 2>&1 \
		|| { tail -n 20 $(TIMING_DIR)/ccp_top_$*.log; exit 1; }

# checks on broken inputs
# Each check must fail on its broken input: a view SPEF without every tenth
# net, a top netlist in which the clock of u_view3 is left open, and a top DEF
# cut off inside its components.
BAD_INPUTS := $(TIMING_DIR)/bad_inputs

# $(call expect_failure,NAME,COMMAND) passes when COMMAND runs to its verdict
# and fails with a FAIL line.
define expect_failure
$(2) > $(BAD_INPUTS)/$(1).out 2>&1; status=$$?; cat $(BAD_INPUTS)/$(1).out; \
	if [ $$status -ne 0 ] && grep -q '^FAIL' $(BAD_INPUTS)/$(1).out \
		&& grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BAD_INPUTS)/$(1).out; then echo "$(1): fails as it must"; \
	else echo "$(1): did not fail as it must"; failures=$$((failures + 1)); fi
endef

check-timing-bad-inputs: $(TIMING_TOP_FILES)
	@mkdir -p $(BAD_INPUTS)
	@awk '/^\*D_NET/ { nets++; skip = (nets % 10 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
		$(TIMING_VIEW).spef > $(BAD_INPUTS)/view_sparse.spef
	@sed '/^ *ccp_view u_view3 (/,/);/ s/\.clk([^)]*)/.clk()/' $(TIMING_TOP_NETLIST) > $(BAD_INPUTS)/top_open_clock.v
	@awk '/^COMPONENTS/ { inside = 1 } inside && ++lines > 1000 { exit } { print }' \
		$(TIMING_TOP_DEF) > $(BAD_INPUTS)/top_cut.def
	@sed 's/( u_cull\.clockgate\$$_19 SE )/( u_cull.clockgate$$_19 TEST )/; s/( u_cull\.clockgate\$$_19 ENA )/( u_cull.clockgate$$_19 SE )/; s/( u_cull\.clockgate\$$_19 TEST )/( u_cull.clockgate$$_19 ENA )/' \
		$(TIMING_VIEW).def > $(BAD_INPUTS)/view_gate_enable.def
	@failures=0; \
	$(call expect_failure,flat_timing,$(call flat_check,flat_timing,BC,$(BAD_INPUTS)/flat_timing.log,$(call timing_inputs,$(TIMING_TOP_NETLIST),$(TIMING_TOP_SPEF),$(BAD_INPUTS)/view_sparse.spef),MODES=func REPORT_DIR=$(BAD_INPUTS))); \
	$(call expect_failure,clock_arrivals,$(call flat_check,clock_arrivals,WC,$(BAD_INPUTS)/clock_arrivals.log,$(call timing_inputs,$(BAD_INPUTS)/top_open_clock.v,$(TIMING_TOP_SPEF),$(TIMING_VIEW).spef),REPORT_DIR=$(BAD_INPUTS))); \
	$(call expect_failure,cell_mix,TOP_DEF=$(BAD_INPUTS)/top_cut.def VIEW_DEF=$(TIMING_VIEW).def tclsh checks/cell_mix.tcl); \
	$(call expect_failure,cell_mix_gate_enable,TOP_DEF=$(TIMING_TOP_DEF) VIEW_DEF=$(BAD_INPUTS)/view_gate_enable.def tclsh checks/cell_mix.tcl); \
	test $$failures -eq 0

# hold buffers of the top by the class of path that they repair, from its
# database at TIMING_TOP_STAGE
# $(call hold_classes,LOG,SETTINGS)
define hold_classes
( RESULTS_DIR=$(TOP_DIR) VIEW_RESULTS_DIR=$(VIEW_DIR) $(2) $(PNR) checks/hold_classes.tcl > $(1) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|hold:|[0-9]+ passed)' $(1); \
	grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(1) || tail -n 20 $(1); \
	exit $$status )
endef

check-hold-classes:
	@mkdir -p $(TIMING_DIR)
	@$(call hold_classes,$(TIMING_DIR)/hold_classes.log,HOLD_DB=$(TOP_DIR)/$(TIMING_TOP_STAGE).odb HOLD_LIST=$(TIMING_DIR)/hold_classes.txt)

# The classes must fail on a top DEF whose west inputs are renamed, so that
# their buffers fall in no class, and on one cut off inside its nets.
check-hold-classes-bad-inputs:
	@mkdir -p $(BAD_INPUTS)
	@sed -E 's/^( *- )pos_/\1pss_/; s/\+ NET pos_/+ NET pss_/; s/\( PIN pos_/( PIN pss_/g' $(TIMING_TOP_DEF) > $(BAD_INPUTS)/top_renamed_inputs.def
	@awk '/^NETS/ { inside = 1 } inside && ++lines > 2000 { exit } { print }' $(TIMING_TOP_DEF) > $(BAD_INPUTS)/top_cut_nets.def
	@failures=0; \
	$(call expect_failure,hold_classes_renamed_inputs,$(call hold_classes,$(BAD_INPUTS)/hold_classes_renamed.log,HOLD_DEF=$(BAD_INPUTS)/top_renamed_inputs.def)); \
	$(call expect_failure,hold_classes_cut_nets,$(call hold_classes,$(BAD_INPUTS)/hold_classes_cut.log,HOLD_DEF=$(BAD_INPUTS)/top_cut_nets.def)); \
	test $$failures -eq 0
