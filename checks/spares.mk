# spare cells of both levels, read from the final databases

SPARES_DIR := $(CHECKS_DIR)/spares
SPARE_VIEW_ODB ?= $(VIEW_DIR)/6_final.odb
SPARE_TOP_ODB ?= $(TOP_DIR)/6_final.odb
SPARE_RUN_DIR ?= $(SPARES_DIR)

# $(call spare_check,LEVEL,DATABASE) checks one level and prints its verdicts.
spare_check = { \
	DESIGN_NAME=$(1) RESULTS_DIR=$(dir $(2)) ODB_FILE=$(2) $(PNR) checks/spares.tcl > $(SPARE_RUN_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|$(1):|[0-9]+ passed)' $(SPARE_RUN_DIR)/$(1).log | grep -v ': group g'; \
	grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(SPARE_RUN_DIR)/$(1).log || { tail -n 20 $(SPARE_RUN_DIR)/$(1).log; status=1; }; \
	[ $$status -eq 0 ]; }

.PHONY: check-spares check-spares-bad-inputs check-spare-classes-bad-inputs

check-spares:
	@mkdir -p $(SPARE_RUN_DIR)
	@failed=0; \
	{ $(call spare_check,ccp_view,$(SPARE_VIEW_ODB)) || failed=1; \
	  $(call spare_check,ccp_top,$(SPARE_TOP_ODB)) || failed=1; } > $(SPARE_RUN_DIR)/check_spares.log; \
	$(call scan_total,$(SPARE_RUN_DIR)/check_spares.log,$$failed)

# broken copies
# Each fault is put into a copy of the view's database by
# checks/spares_fault.tcl, and the check must fail on it with the rule given.
SPARE_BAD := $(SPARES_DIR)/bad
SPARE_FAULTS := clock_pin:ties clock_pin:clocks rail:ties dont_touch:dont_touch moved:placement removed:distance

check-spares-bad-inputs:
	@mkdir -p $(SPARE_BAD)
	@status=0; \
	for entry in $(SPARE_FAULTS); do \
	  fault=$${entry%%:*}; rule=$${entry#*:}; \
	  mkdir -p $(SPARE_BAD)/$$fault; \
	  if [ ! -f $(SPARE_BAD)/$$fault/ccp_view.odb ]; then \
	    FAULT=$$fault ODB_FILE=$(SPARE_VIEW_ODB) BAD_FILE=$(SPARE_BAD)/$$fault/ccp_view.odb $(PNR) checks/spares_fault.tcl \
	      > $(SPARE_BAD)/$$fault/fault.log 2>&1 || { tail -n 5 $(SPARE_BAD)/$$fault/fault.log; status=1; continue; }; \
	  fi; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares \
	      SPARE_VIEW_ODB=$(SPARE_BAD)/$$fault/ccp_view.odb SPARE_RUN_DIR=$(SPARE_BAD)/$$fault > /dev/null 2>&1; then \
	    echo "== $$fault: the check passed, but must fail"; status=1; \
	  elif grep -q "^FAIL ccp_view.$$rule:" $(SPARE_BAD)/$$fault/check_spares.log; then \
	    echo "== $$fault: failed $$(grep -c '^FAIL' $(SPARE_BAD)/$$fault/check_spares.log) rules, $$rule among them, as it must"; \
	    grep "^FAIL ccp_view.$$rule:" $(SPARE_BAD)/$$fault/check_spares.log; \
	  else \
	    echo "== $$fault: the check failed without FAIL ccp_view.$$rule"; status=1; \
	  fi; \
	done; \
	rm -rf $(SPARE_BAD); \
	exit $$status

# The spare class of the other checks, each on a copy of a layout view with
# one fault, must fail with the rule given: a spare flop's clock on clk in the
# view's netlist (scan, clock and flat timing checks) and placed DEF
# (floorplan check), and a spare buffer named as a hold buffer (cell mix).
SPARE_CLASS_BAD := $(SPARES_DIR)/class_bad

# $(call spare_expect_failure,NAME,COMMAND,LOG,PATTERN)
spare_expect_failure = \
	if $(2) > $(3) 2>&1; then \
	  echo "== $(1): the check passed, but must fail"; status=1; \
	elif grep -E '$(4)' $(3); then \
	  echo "== $(1): the check failed, as it must"; \
	else \
	  echo "== $(1): the check failed without a line that matches '$(4)'"; status=1; \
	fi

check-spare-classes-bad-inputs:
	@rm -rf $(SPARE_CLASS_BAD) && mkdir -p $(SPARE_CLASS_BAD)
	@sed 's/SDFHx1_ASAP7_75t_R spare_g00_flop (.CLK(spare_g00_low),/SDFHx1_ASAP7_75t_R spare_g00_flop (.CLK(clk),/' \
		$(VIEW_DIR)/6_final.v > $(SPARE_CLASS_BAD)/ccp_view_clocked.v
	@sed -e 's/ ( spare_g00_flop CLK )//' -e 's/^    - clk ( PIN clk )/    - clk ( PIN clk ) ( spare_g00_flop CLK )/' \
		$(VIEW_DIR)/4_place.def > $(SPARE_CLASS_BAD)/ccp_view_clocked.def
	@sed 's/\bspare_g00_buf2\b/hold_spare_g00_buf2/g' $(VIEW_DIR)/6_final.def > $(SPARE_CLASS_BAD)/ccp_view_hold.def
	@! cmp -s $(VIEW_DIR)/6_final.v $(SPARE_CLASS_BAD)/ccp_view_clocked.v || { echo "no spare_g00_flop clock in $(VIEW_DIR)/6_final.v"; exit 1; }
	@! cmp -s $(VIEW_DIR)/4_place.def $(SPARE_CLASS_BAD)/ccp_view_clocked.def || { echo "no spare_g00_flop clock in $(VIEW_DIR)/4_place.def"; exit 1; }
	@status=0; \
	$(call spare_expect_failure,scan,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_LEVELS=view \
		SCAN_VIEW_NETLIST=$(SPARE_CLASS_BAD)/ccp_view_clocked.v SCAN_RUN_DIR=$(SPARE_CLASS_BAD)/scan,$(SPARE_CLASS_BAD)/scan.log,^FAIL spare_flops:); \
	$(call spare_expect_failure,clocks,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clocks \
		TIMING_DIR=$(SPARE_CLASS_BAD)/timing \
		TIMING_INPUTS="$(call timing_inputs,$(TIMING_TOP_NETLIST),$(TIMING_TOP_SPEF),$(TIMING_VIEW).spef) VIEW_NETLIST=$(SPARE_CLASS_BAD)/ccp_view_clocked.v",$(SPARE_CLASS_BAD)/clocks.log,^FAIL (SS|FF).spare_clocks:); \
	$(call spare_expect_failure,flat_timing,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing \
		TIMING_DIR=$(SPARE_CLASS_BAD)/timing \
		TIMING_INPUTS="$(call timing_inputs,$(TIMING_TOP_NETLIST),$(TIMING_TOP_SPEF),$(TIMING_VIEW).spef) VIEW_NETLIST=$(SPARE_CLASS_BAD)/ccp_view_clocked.v",$(SPARE_CLASS_BAD)/flat_timing.log,^FAIL (SS|FF)_(func|shift).spare_clocks:); \
	$(call spare_expect_failure,floorplan,DESIGN_NAME=ccp_view RESULTS_DIR=$(VIEW_DIR) DEF_FILE=$(SPARE_CLASS_BAD)/ccp_view_clocked.def \
		$(OPENROAD) -exit checks/floorplan_check.tcl,$(SPARE_CLASS_BAD)/floorplan.log,^FAIL spare_flops:); \
	$(call spare_expect_failure,cells,TOP_DEF=$(TIMING_TOP_DEF) VIEW_DEF=$(SPARE_CLASS_BAD)/ccp_view_hold.def tclsh checks/cell_mix.tcl,$(SPARE_CLASS_BAD)/cells.log,^FAIL ccp_view.spare_cells:); \
	exit $$status
