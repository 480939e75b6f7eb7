# Included by the Makefile after CELL_MODELS, CELL_LEFS, MACRO_LEFS, MODELS,
# PHYSICAL_CELLS and ccp_top_RTL are set, and after flow/stages.mk.

include tools/checks_sim.mk

SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_VIEW_NETLIST ?= $(VIEW_DIR)/6_final.v
# Before the top is routed, the checks can take a netlist written from one of
# its earlier stages, for example SCAN_TOP_NETLIST=build/checks/scan/ccp_top_4_place.v.
SCAN_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
SCAN_LEVELS ?= view top
RESET_LEVELS ?= rtl netlist
RESET_RTL ?= $(CHECK_RTL)
SCAN_RUN_DIR ?= $(SCAN_DIR)
SCAN_SEED ?= 1
CHECK_SIM_THREADS ?= 3
CHECK_SIM_TIMEOUT ?= 1800

SCAN_LEFS := $(CELL_LEFS) $(MACRO_LEFS)
SCAN_LEF_OPTIONS := $(addprefix --lef ,$(SCAN_LEFS))

# The kit's simulation models are RVT only. The LVT and SLVT cells get
# copies under their own names, which hold the same functions.
SCAN_CELL_COPIES := $(foreach vt,L SL,$(foreach model,$(CELL_MODELS),$(SCAN_DIR)/cells/$(subst _RVT_,_$(vt)VT_,$(notdir $(model)))))
SCAN_CELLS := $(CELL_MODELS) $(SCAN_CELL_COPIES)

$(SCAN_CELL_COPIES) &: $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "FAIL cell_models: no RVT models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(SCAN_DIR)/cells
	@for model in $(CELL_MODELS); do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN_DIR)/cells/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done

# top at an earlier stage, without tap cells
# The database is not a prerequisite, so that no check reaches into the
# layout's own rules. The netlist is written again at every run instead.
$(SCAN_DIR)/ccp_top_%.v: checks/scan_netlist.tcl FORCE
	@test -f $(TOP_DIR)/$*.odb || { echo "FAIL top_database: $(TOP_DIR)/$*.odb is missing"; exit 1; }
	@mkdir -p $(@D)
	@ODB_FILE=$(TOP_DIR)/$*.odb NETLIST_FILE=$@ PHYSICAL_CELLS='$(PHYSICAL_CELLS)' $(PNR) checks/scan_netlist.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

# netlists that this fragment makes itself
SCAN_MADE = $(filter $(SCAN_DIR)/ccp_top_%.v,$(SCAN_VIEW_NETLIST) $(SCAN_TOP_NETLIST))

# chains by level, as scope:clock*count
SCAN_PLAN_view := ccp_view:clk*4
SCAN_PLAN_top := u_view0:clk*4 u_view1:clk*4 u_view2:clk*4 u_view3:clk*4 ccp_top:clk*3 ccp_top:hclk

# $(call scan_shift,LEVEL,MODULE,NETLISTS,TOP_LEVEL) traces the chains of one
# level, shifts the patterns through them and judges the log.
scan_shift = { \
	rm -rf $(SCAN_RUN_DIR)/$(1) && mkdir -p $(SCAN_RUN_DIR)/$(1); \
	echo "scan shift of $(2): $(3)"; \
	python3 checks/scan_shift.py prepare $(addprefix --netlist ,$(3)) --top $(2) $(SCAN_LEF_OPTIONS) \
		--seed $(SCAN_SEED) --out $(SCAN_RUN_DIR)/$(1) > $(SCAN_RUN_DIR)/$(1)/prepare.log; \
	if [ $$? -ne 0 ]; then cat $(SCAN_RUN_DIR)/$(1)/prepare.log; false; else \
	$(call check_sim_netlist,scan_shift_tb,$(SCAN_RUN_DIR)/$(1)/sim.log,$(SCAN_CELLS),$(MODELS) $(3) checks/scan_shift_tb.sv,TOP_LEVEL=$(4),$(SCAN_RUN_DIR)/$(1)/plusargs.f); \
	status=$$?; \
	python3 checks/scan_shift.py judge --out $(SCAN_RUN_DIR)/$(1) --log $(SCAN_RUN_DIR)/$(1)/sim.log --plan $(foreach chains,$(SCAN_PLAN_$(1)),'$(chains)') \
		&& { [ $$status -eq 0 ] || { tail -n 5 $(SCAN_RUN_DIR)/$(1)/sim.log; echo "the simulator ended with status $$status"; false; }; }; \
	fi; }

# $(call reset_x,KIND,SOURCES,RUN) runs the reset testbench on RTL or a netlist.
reset_x = { \
	rm -rf $(SCAN_RUN_DIR)/reset_$(1) && mkdir -p $(SCAN_RUN_DIR)/reset_$(1); \
	echo "four-state reset of ccp_top ($(1))$(if $(filter-out rtl/%,$(2)),: $(filter-out rtl/%,$(2)))"; \
	$(call $(3),reset_x_tb,$(SCAN_RUN_DIR)/reset_$(1)/sim.log,$(if $(filter rtl,$(1)),$(CELL_MODELS),$(SCAN_CELLS)),$(MODELS) $(2) checks/reset_x_tb.sv); \
	status=$$?; \
	grep -E '^(PASS|FAIL|reset_x:)' $(SCAN_RUN_DIR)/reset_$(1)/sim.log; \
	if grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(SCAN_RUN_DIR)/reset_$(1)/sim.log; then \
	  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SCAN_RUN_DIR)/reset_$(1)/sim.log; \
	  grep -qE '^[0-9]+ passed, 0 failed$$' $(SCAN_RUN_DIR)/reset_$(1)/sim.log && [ $$status -eq 0 ]; \
	else \
	  tail -n 5 $(SCAN_RUN_DIR)/reset_$(1)/sim.log; \
	  echo "FAIL reset_x: the simulation gave no verdict (status $$status)"; echo "0 passed, 1 failed"; false; \
	fi; }

# $(call scan_total,LOG,STATUS) sums the verdict lines of every level into
# the last line. A level that failed without a verdict counts as one failure.
scan_total = cat $(1); awk -v broken=$(2) '/^[0-9]+ passed, [0-9]+ failed$$/ { passed += $$1; failed += $$3 } \
	END { if (broken && !failed) failed = 1; print passed + 0 " passed, " failed + 0 " failed"; exit failed > 0 }' $(1)

.PHONY: check-scan check-reset-x check-scan-faults

check-scan: $(SCAN_CELL_COPIES) $(SCAN_MADE)
	@mkdir -p $(SCAN_RUN_DIR)
	@failed=0; \
	{ \
	$(if $(filter view,$(SCAN_LEVELS)),$(call scan_shift,view,ccp_view,$(SCAN_VIEW_NETLIST),0) || failed=1;) \
	$(if $(filter top,$(SCAN_LEVELS)),$(call scan_shift,top,ccp_top,$(SCAN_TOP_NETLIST) $(SCAN_VIEW_NETLIST),1) || failed=1;) \
	} > $(SCAN_RUN_DIR)/check_scan.log 2>&1; \
	$(call scan_total,$(SCAN_RUN_DIR)/check_scan.log,$$failed)

check-reset-x: $(SCAN_CELL_COPIES) $(SCAN_MADE)
	@mkdir -p $(SCAN_RUN_DIR)
	@failed=0; \
	{ \
	$(if $(filter rtl,$(RESET_LEVELS)),$(call reset_x,rtl,$(RESET_RTL),check_sim) || failed=1;) \
	$(if $(filter netlist,$(RESET_LEVELS)),$(call reset_x,netlist,$(SCAN_TOP_NETLIST) $(SCAN_VIEW_NETLIST),check_sim_netlist) || failed=1;) \
	} > $(SCAN_RUN_DIR)/check_reset_x.log 2>&1; \
	$(call scan_total,$(SCAN_RUN_DIR)/check_reset_x.log,$$failed)

# broken copies
# Each run below must fail. The netlists are altered by checks/scan_fault.py,
# and the RTL of the batch buffer loads an unknown value into pos_ready.
SCAN_BAD := $(SCAN_DIR)/bad
SCAN_BATCH_BUF = $(filter %/ccp_batch_buf.sv,$(RESET_RTL))

# $(call scan_expect_failure,FAULT,TARGET AND SETTINGS,LOG,PATTERN) runs a check on a
# broken copy, which passes only if the check fails with a line that matches.
scan_expect_failure = \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) SCAN_RUN_DIR=$(SCAN_BAD)/$(1); then \
	  echo "== $(1): the check passed, but must fail"; status=1; \
	elif grep -qE '$(4)' $(SCAN_BAD)/$(1)/$(3); then \
	  echo "== $(1): the check failed, as it must"; \
	else \
	  echo "== $(1): the check failed without a line that matches '$(4)'"; status=1; \
	fi

check-scan-faults: $(SCAN_CELL_COPIES) $(SCAN_MADE)
	@mkdir -p $(SCAN_BAD)
	@python3 checks/scan_fault.py scan_enable_low --netlist $(SCAN_VIEW_NETLIST) --top ccp_view $(SCAN_LEF_OPTIONS) --out $(SCAN_BAD)/view_scan_enable_low.v
	@python3 checks/scan_fault.py scan_input_cut --netlist $(SCAN_VIEW_NETLIST) --top ccp_view $(SCAN_LEF_OPTIONS) --out $(SCAN_BAD)/view_scan_input_cut.v
	@python3 checks/scan_fault.py reset_removed --port pos_ready --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_VIEW_NETLIST) \
		--top ccp_top $(SCAN_LEF_OPTIONS) --out $(SCAN_BAD)/top_reset_removed.v
	@sed "s/pos_ready <= core_up && occupancy_next < 2'd2;/pos_ready <= 1'bx;/" $(SCAN_BATCH_BUF) > $(SCAN_BAD)/ccp_batch_buf.sv
	@! cmp -s $(SCAN_BATCH_BUF) $(SCAN_BAD)/ccp_batch_buf.sv || { echo "the pos_ready line of $(SCAN_BATCH_BUF) was not found"; exit 1; }
	@status=0; \
	$(call scan_expect_failure,scan_enable_low,check-scan SCAN_LEVELS=view SCAN_VIEW_NETLIST=$(SCAN_BAD)/view_scan_enable_low.v,check_scan.log,^FAIL chain_2:); \
	$(call scan_expect_failure,scan_input_cut,check-scan SCAN_LEVELS=view SCAN_VIEW_NETLIST=$(SCAN_BAD)/view_scan_input_cut.v,check_scan.log,^FAIL scan_shift:); \
	$(call scan_expect_failure,reset_removed,check-reset-x RESET_LEVELS=netlist SCAN_TOP_NETLIST=$(SCAN_BAD)/top_reset_removed.v,check_reset_x.log,^FAIL pos_ready:); \
	$(call scan_expect_failure,forced_x,check-reset-x RESET_LEVELS=rtl RESET_RTL="$(patsubst $(SCAN_BATCH_BUF),$(SCAN_BAD)/ccp_batch_buf.sv,$(RESET_RTL))",check_reset_x.log,^FAIL pos_ready:); \
	exit $$status
