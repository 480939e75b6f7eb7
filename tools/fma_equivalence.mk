FMA_EQ_DIR ?= build/eq/ccp_fma
FMA_EQ_BUDGET_S ?= 900

.PHONY: prove-fma

prove-fma: $(FMA_EQ_DIR)/verdict.txt

$(FMA_EQ_DIR)/inputs.sig: rtl/ccp_fma.sv constraints/ccp_fma.sdc tools/synth.tcl tools/fma_synth.sh tools/fma_equivalence.mk $(EQ_LIBS) $(MACRO_LIBS) FORCE
	$(call signature,$(TOOL_VERSIONS) $(THREADS) $(FMA_EQ_BUDGET_S))

# lane alone, with the view's synthesis settings and clock gates
$(FMA_EQ_DIR)/synth/ccp_fma.v: $(FMA_EQ_DIR)/inputs.sig
	@echo "synthesis of ccp_fma"
	@SS_LIBS="$(SS_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" THREADS=$(THREADS) tools/fma_synth.sh $(@D)

# The checker runs in the real folder with its inputs one folder below,
# because it refuses paths through links and inputs in its own folder. The
# hints ask for clock_gates: as_enables, which takes the library's gate for a
# glitch-free enable, so the pass line names that key.
$(FMA_EQ_DIR)/verdict.txt: $(FMA_EQ_DIR)/synth/ccp_fma.v
	@echo "equivalence of the lane's netlist with rtl/ccp_fma.sv"
	@rm -rf $@ $(@D)/reference && mkdir -p $(@D)/reference
	@gatesyn ref --top ccp_fma --unit-per-file --findings $(@D)/reference/reference.findings \
		-o $(@D)/reference/reference.v rtl/ccp_fma.sv > $(@D)/reference.log 2>&1 \
		|| { cat $(@D)/reference.log; exit 1; }
	@{ echo 'input_paths:'; \
	  echo "  - ['reference/reference.v']"; \
	  echo "  - ['synth/ccp_fma.v']"; \
	  echo "verilog_design1_top: 'ccp_fma'"; \
	  echo "verilog_design2_top: 'ccp_fma'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo 'mode: replace'; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/reference/reference.findings; \
	  then echo 'golden_x: dont_care'; else echo 'golden_x: free'; fi; \
	  echo 'coarse_cells: true'; \
	  echo "clock: ['clk']"; \
	  sed -n 's/^# the job needs //p' $(@D)/synth/hints/hints.lec; \
	  echo "hints: ['synth/hints']"; \
	  echo 'budget_wall_s: $(FMA_EQ_BUDGET_S)'; \
	  echo 'threads: $(THREADS)'; \
	  echo 'report_json: report.json'; \
	  echo 'log_file: eqcheck.log'; } > $(@D)/job.yaml
	@cd $$(realpath $(@D)) && eqcheck --config job.yaml > verdict.log 2>&1 \
		|| { status=$$?; tail -n 5 verdict.log; echo "eqcheck exited with $$status"; exit 1; }
	@grep -q 'Verdict: EQUIVALENT (exit 0)' $(@D)/verdict.log || { tail -n 5 $(@D)/verdict.log; exit 1; }
	@grep -o 'Verdict: .*' $(@D)/verdict.log | cut -c1-160 | tee $@
