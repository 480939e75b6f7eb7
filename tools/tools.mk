TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# synthesis of one level: $(call synthesize,LEVEL)
define synthesize
@echo "synthesis of $(1)"
@gatesyn tools/synth.tcl -top $(1) -files $(@D)/sources.f -sdc constraints/$(1)_func.sdc -out $(@D) \
	-libs "$(SS_LIBS)" -macros "$(MACRO_LIBS) $($(1)_LIBERTY)" -units "$($(1)_UNITS)" \
	-blackbox "$($(1)_BOXES)" -resets "$($(1)_RESETS)" -threads $(THREADS) > $(@D)/synth.log 2>&1 \
	|| { tail -n 20 $(@D)/synth.log; exit 1; }
@grep -h 'FLOW-04[0-2]' $(@D)/synth.log
endef

# one run of the top-level testbench: $(call simulate,INDEX)
define simulate
@printf '%s\n' $(addprefix -v ,$(CELL_MODELS)) $(MODELS) $(ccp_top_RTL) $(BENCH_FILES) > $(@D)/sources.f
poppy sim -f $(@D)/sources.f --top $(BENCH_TOP) --seed 1 --threads $(THREADS) \
	$$(jq -r '.bench.plusargs[$(1)]' designs/ccp_top.json) +period_ns=$(BENCH_PERIOD_NS) > $@.log 2> $@.messages \
	|| { tail -n 20 $@.messages $@.log; exit 1; }
endef

# $(call prove_equal,LEVEL,DEF[,RTL[,HINTS]]) proves a placed level equal to its RTL. It
# runs in the real folder under build/ with every input one folder below it,
# because the checker refuses paths through links and inputs in its own
# folder. The scan outputs come off both sides and scan_en is held at 0, since
# the chains exist in the layout only.
define prove_equal
@echo "equivalence of $(2) with the RTL of $(1)"
@rm -rf $(@D)/in && mkdir -p $(@D)/in
@printf '%s\n' 'read_lef $(TECH_LEF)' $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),'read_lef $(lef)') \
	'read_def $(2)' 'write_verilog -remove_cells {$(PHYSICAL_CELLS)} $(@D)/in/placed.v' > $(@D)/write_netlist.tcl
@$(PNR) -log $(@D)/write_netlist.log $(@D)/write_netlist.tcl > /dev/null \
	|| { tail -n 20 $(@D)/write_netlist.log; exit 1; }
@tclsh tools/strip_outputs.tcl $(@D)/in/placed.v $(@D)/in/netlist.v scan_out
@gatesyn ref --top $(1) $(addprefix --lib ,$(MACRO_LIBS)) --remove-port scan_out --unit-per-file \
	--findings $(@D)/in/reference.findings -o $(@D)/in/reference.v $(or $(3),$($(1)_RTL)) > $(@D)/reference.log 2>&1 \
	|| { cat $(@D)/reference.log; exit 1; }
@cp -r $(or $(4),build/$(1)/synth/hints) $(@D)/in/hints
@{ echo 'input_paths:'; \
  echo "  - ['in/reference.v']"; \
  echo "  - ['in/netlist.v']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
  echo 'mode: replace'; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/reference.findings; \
  then echo 'golden_x: dont_care'; else echo 'golden_x: free'; fi; \
  echo 'coarse_cells: true'; \
  echo "clock: ['clk']"; \
  echo 'constants: {scan_en: 0}'; \
  sed -n 's/^# the job needs //p' $(@D)/in/hints/hints.lec; \
  echo "hints: ['in/hints']"; \
  echo 'budget_wall_s: 900'; \
  echo 'threads: $(THREADS)'; \
  echo 'report_json: report.json'; \
  echo 'log_file: eqcheck.log'; } > $(@D)/job.yaml
@cd $$(realpath $(@D)) && eqcheck --config job.yaml > verdict.log 2>&1 \
	|| { tail -n 5 verdict.log; exit 1; }
@grep -o 'Verdict: .*' $(@D)/verdict.log | cut -c1-160 | tee $@
endef
