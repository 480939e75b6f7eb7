# Gate-level runs of the workload for the idle power check. Included by
# checks/power.mk, which sets POWER_DIR, POWER_BENCH, POWER_RUN and POWER_THREADS.

POWER_SIM = poppy sim -f $(POWER_DIR)/sources.f --top $(BENCH_TOP) --seed 1 --threads $(POWER_THREADS) -nospecify

# $(call list_sources,CELLS) writes the file list of the runs, with the cell
# models as a library.
define list_sources
@printf '%s\n' -v $(1) $(MODELS) $(POWER_VIEW_NETLIST) $(POWER_TOP_NETLIST) $(POWER_BENCH) > $@
endef

# $(call simulate_gates,LOG) runs the workload to its end.
define simulate_gates
$(POWER_SIM) $(POWER_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(1) 2> $(1:.log=.messages) \
	|| { tail -n 20 $(1:.log=.messages) $(1); exit 1; }
endef

# $(call record_activity,SAIF,FROM_PS,TO_PS) records the switching of every
# net of the design from FROM_PS and stops the run at TO_PS. The simulator
# exits 1 on a timeout, so the status file tells a timeout from a failure.
define record_activity
$(POWER_SIM) --activity $(1) --activity-scope $(BENCH_TOP).dut --activity-from $(2) -timeout $(3) \
	--status $(1:.saif=.status) --status-ended $(POWER_RUN) +period_ns=$(BENCH_PERIOD_NS) \
	> $(1:.saif=.log) 2> $(1:.saif=.messages); \
	grep -q '^timeout ' $(1:.saif=.status) || { rm -f $(1); tail -n 20 $(1:.saif=.messages) $(1:.saif=.log); exit 1; }
endef
