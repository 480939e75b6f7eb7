# Runs of the top-level testbench beyond make bench, for the simulator.
# Included by the Makefile after BENCH_TOP, BENCH_FILES, BENCH_RUNS,
# BENCH_PERIOD_NS, CELL_MODELS, MODELS and ccp_top_RTL are set.

BENCH_START_SEEDS ?= 1 2 3
BENCH_START_DIR := build/tb/random_start

.PHONY: bench-random-start bench-run

# Every run from random register and memory states in ccp_top, as gate-level
# simulation starts, so that a check made before the reset has acted fails.
bench-random-start:
	@mkdir -p $(BENCH_START_DIR)
	@printf '%s\n' $(addprefix -v ,$(CELL_MODELS)) $(MODELS) $(ccp_top_RTL) $(BENCH_FILES) > $(BENCH_START_DIR)/sources.f
	@status=0; \
	for start in $(BENCH_START_SEEDS); do \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_START_DIR)/run$$run.start$$start.log; \
	    poppy sim -f $(BENCH_START_DIR)/sources.f --top $(BENCH_TOP) --seed $$start --threads $(THREADS) \
	      --two-state=random:$$start --two-state-module ccp_top \
	      $$(jq -r ".bench.plusargs[$$run]" designs/ccp_top.json) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    if tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "run $$run, start $$start: pass"; \
	    else echo "run $$run, start $$start: FAIL, see $$log"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# One run by its plusargs, in four states: make bench-run RUN='+test=commit'
# BENCH_RUN_DIR gives each of several runs side by side a folder of its own.
RUN ?= +test=workload
BENCH_RUN_DIR ?= build/tb/run

bench-run:
	@mkdir -p $(BENCH_RUN_DIR)
	@printf '%s\n' $(addprefix -v ,$(CELL_MODELS)) $(MODELS) $(ccp_top_RTL) $(BENCH_FILES) > $(BENCH_RUN_DIR)/sources.f
	poppy sim -f $(BENCH_RUN_DIR)/sources.f --top $(BENCH_TOP) --seed 1 --threads $(THREADS) \
	  $(RUN) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_RUN_DIR)/run.log
	@tail -n 1 $(BENCH_RUN_DIR)/run.log | grep -qx 'BENCH PASS'

# Every run at a core period a little off 1.000 ns. Against hclk's 2.500 ns
# the edges of the two clocks repeat every 5 ns at 1.000 ns, so the AHB
# crossings meet few phases; at 0.997 ns they walk across the whole period.
BENCH_OFFSET_PERIOD_NS ?= 0.997
BENCH_OFFSET_DIR := build/tb/offset_period

.PHONY: bench-offset-period

bench-offset-period:
	@mkdir -p $(BENCH_OFFSET_DIR)
	@printf '%s\n' $(addprefix -v ,$(CELL_MODELS)) $(MODELS) $(ccp_top_RTL) $(BENCH_FILES) > $(BENCH_OFFSET_DIR)/sources.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_OFFSET_DIR)/run$$run.log; \
	  poppy sim -f $(BENCH_OFFSET_DIR)/sources.f --top $(BENCH_TOP) --seed 1 --threads $(THREADS) \
	    $$(jq -r ".bench.plusargs[$$run]" designs/ccp_top.json) +period_ns=$(BENCH_OFFSET_PERIOD_NS) > $$log 2>&1; \
	  if tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "run $$run at $(BENCH_OFFSET_PERIOD_NS) ns: pass"; \
	  else echo "run $$run at $(BENCH_OFFSET_PERIOD_NS) ns: FAIL, see $$log"; status=1; fi; \
	done; \
	exit $$status
