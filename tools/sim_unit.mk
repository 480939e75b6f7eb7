# Unit testbenches in the simulator and in Verilator. Included by the
# Makefile after CELL_MODELS, MODELS, ccp_view_RTL, ccp_top_RTL, BENCH_FILES
# and BENCH_PERIOD_NS are set. A run passes when the last line of its log,
# Verilator's closing report aside, starts with its pass word.

UNIT_BUILD ?= build/unit
# UNIT_ROOT runs the benches on another copy of the sources.
UNIT_ROOT ?=
UNIT_SEED  ?= 1
UNIT_CELLS := $(addprefix -v ,$(CELL_MODELS))
VERILATOR_UNIT := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style

# units run side by side, each build on one thread
UNIT_JOBS ?= $(THREADS)
UNIT_THREADS ?= 1

FMA_BUILD   ?= $(UNIT_BUILD)/fma
FMA_SEED    ?= $(UNIT_SEED)
FMA_SOURCES := $(UNIT_ROOT)rtl/ccp_fma.sv $(UNIT_ROOT)tests/unit/ccp_fma_tb.sv
FMA_VECTORS := $(UNIT_ROOT)tests/cases/fma_vectors.txt

# sources of each bench
AHB_SOURCES := $(addprefix $(UNIT_ROOT),rtl/ccp_pkg.sv rtl/ccp_clock_gate.sv rtl/ccp_sync.sv rtl/ccp_reset_bypass.sv \
	rtl/ccp_reset_sync.sv rtl/ccp_ahb_slave.sv rtl/ccp_cfg_regs.sv rtl/ccp_cfg_seq.sv tests/unit/ccp_top_ahb_tb.sv)
ASSEMBLER_SOURCES := $(addprefix $(UNIT_ROOT),models/fakeram_256x64.sv rtl/ccp_pkg.sv rtl/ccp_sram_256x64.sv \
	rtl/ccp_batch_buf.sv rtl/ccp_assembler.sv rtl/ccp_cfg_seq.sv tests/unit/ccp_top_assembler_tb.sv)
MERGE_SOURCES := $(addprefix $(UNIT_ROOT),models/fakeregfile_128x64.sv rtl/ccp_pkg.sv rtl/ccp_clock_gate.sv \
	rtl/ccp_rf_128x64.sv rtl/ccp_merge_cursor.sv rtl/ccp_merge_output.sv rtl/ccp_merge.sv tests/unit/ccp_top_merge_tb.sv)
VIEW_SOURCES := $(addprefix $(UNIT_ROOT),models/fakeram_256x64.sv $(ccp_view_RTL) tests/unit/ccp_view_tb.sv)
RATE_SOURCES := $(addprefix $(UNIT_ROOT),models/fakeram_256x64.sv $(ccp_view_RTL) tests/unit/ccp_view_rate_tb.sv)
CLOCKS_SOURCES := $(addprefix $(UNIT_ROOT),$(MODELS) $(ccp_top_RTL) $(filter-out tb/ccp_top_tb.sv,$(BENCH_FILES)) tb/ccp_tb_probe.sv tb/ccp_top_tb.sv)
GATING_SOURCES := $(addprefix $(UNIT_ROOT),$(MODELS) $(ccp_top_RTL) $(filter-out tb/ccp_top_tb.sv,$(BENCH_FILES)) \
	tests/unit/ccp_top_gating_tb.sv)

# $(call unit_verdict,LOG,PASS WORD,LABEL)
define unit_verdict
last=$$(grep -v '^- ' $(1) | tail -n 1); echo "$(3): $$last"; \
case "$$last" in "$(2)"*) ;; *) echo "$(3) failed, see $(1)"; exit 1;; esac
endef

# $(call unit_rules,NAME,TOP,SOURCES,PARAMETERS,PLUSARGS,PASS WORD)
define unit_rules
.PHONY: unit-$(1) unit-$(1)-poppy unit-$(1)-verilator
unit-$(1): unit-$(1)-poppy unit-$(1)-verilator

unit-$(1)-poppy:
	@mkdir -p $(UNIT_BUILD)/$(1)
	@poppy sim $(UNIT_CELLS) $(3) --top $(2) $(addprefix -G ,$(4)) --seed $(UNIT_SEED) $(5) \
		> $(UNIT_BUILD)/$(1)/poppy.log 2>&1; \
	$$(call unit_verdict,$(UNIT_BUILD)/$(1)/poppy.log,$(6),$(1) in Poppy)

unit-$(1)-verilator:
	@mkdir -p $(UNIT_BUILD)/$(1)
	@$(VERILATOR_UNIT) -j $(UNIT_THREADS) --top-module $(2) $(addprefix -G,$(4)) -Mdir $(UNIT_BUILD)/$(1)/verilator \
		$(UNIT_CELLS) $(3) > $(UNIT_BUILD)/$(1)/verilator_build.log 2>&1 \
		|| { tail -n 20 $(UNIT_BUILD)/$(1)/verilator_build.log; exit 1; }
	@$(UNIT_BUILD)/$(1)/verilator/V$(2) +verilator+seed+$(UNIT_SEED) $(5) > $(UNIT_BUILD)/$(1)/verilator.log 2>&1; \
	$$(call unit_verdict,$(UNIT_BUILD)/$(1)/verilator.log,$(6),$(1) in Verilator)
endef

$(eval $(call unit_rules,ahb,ccp_top_ahb_tb,$(AHB_SOURCES),,,UNIT PASS))
$(eval $(call unit_rules,assembler,ccp_top_assembler_tb,$(ASSEMBLER_SOURCES),,,UNIT PASS))
$(eval $(call unit_rules,merge,ccp_top_merge_tb,$(MERGE_SOURCES),,,UNIT PASS))
$(eval $(call unit_rules,view,ccp_view_tb,$(VIEW_SOURCES),LANES=2,,UNIT PASS))
$(eval $(call unit_rules,view3,ccp_view_tb,$(VIEW_SOURCES),LANES=3,,UNIT PASS))
$(eval $(call unit_rules,rate,ccp_view_rate_tb,$(RATE_SOURCES),LANES=2,,UNIT PASS))
$(eval $(call unit_rules,clocks,ccp_top_tb,$(CLOCKS_SOURCES),,+test=workload +probes +order +period_ns=$(BENCH_PERIOD_NS) $(if $(UNIT_ROOT),+cases=$(UNIT_ROOT)tests/cases/),BENCH PASS))

# Branch gates of the top. Each simulator run is pinned to UNIT_THREADS,
# because gating-mutants runs several side by side. The simulator's exit
# status counts too, so that a failed assertion of the RTL fails the run.
GATING_BUILD ?= $(UNIT_BUILD)/gating
GATING_PLUSARGS := +period_ns=$(BENCH_PERIOD_NS) $(if $(UNIT_ROOT),+cases=$(UNIT_ROOT)tests/cases/)

.PHONY: unit-gating unit-gating-poppy unit-gating-verilator gating-mutants

unit-gating: unit-gating-poppy unit-gating-verilator

unit-gating-poppy:
	@mkdir -p $(GATING_BUILD)
	@poppy sim $(UNIT_CELLS) $(GATING_SOURCES) --top ccp_top_gating_tb --seed $(UNIT_SEED) --threads $(UNIT_THREADS) \
		$(GATING_PLUSARGS) > $(GATING_BUILD)/poppy.log 2>&1; status=$$?; \
	$(call unit_verdict,$(GATING_BUILD)/poppy.log,BENCH PASS,gating in Poppy); \
	grep '^UNIT PASS' $(GATING_BUILD)/poppy.log; \
	test $$status -eq 0 || { echo "gating in Poppy exited with $$status"; exit 1; }

unit-gating-verilator:
	@mkdir -p $(GATING_BUILD)
	@$(VERILATOR_UNIT) -j $(UNIT_THREADS) --top-module ccp_top_gating_tb -Mdir $(GATING_BUILD)/verilator \
		$(UNIT_CELLS) $(GATING_SOURCES) > $(GATING_BUILD)/verilator_build.log 2>&1 \
		|| { tail -n 20 $(GATING_BUILD)/verilator_build.log; exit 1; }
	@$(GATING_BUILD)/verilator/Vccp_top_gating_tb +verilator+seed+$(UNIT_SEED) $(GATING_PLUSARGS) \
		> $(GATING_BUILD)/verilator.log 2>&1; status=$$?; \
	$(call unit_verdict,$(GATING_BUILD)/verilator.log,BENCH PASS,gating in Verilator); \
	grep '^UNIT PASS' $(GATING_BUILD)/verilator.log; \
	test $$status -eq 0 || { echo "gating in Verilator exited with $$status"; exit 1; }

# Port handshakes at a core reset, in traffic and at a wake of the branches
# by an AHB access. The simulator's exit status counts too.
PORT_RESET_BUILD ?= $(UNIT_BUILD)/port_reset
PORT_RESET_SOURCES := $(addprefix $(UNIT_ROOT),$(MODELS) $(ccp_top_RTL) $(filter-out tb/ccp_top_tb.sv,$(BENCH_FILES)) \
	tests/unit/ccp_top_port_reset_tb.sv)
PORT_RESET_PLUSARGS := +period_ns=$(BENCH_PERIOD_NS) +seed=$(UNIT_SEED)

.PHONY: unit-port-reset unit-port-reset-poppy unit-port-reset-verilator

unit-port-reset: unit-port-reset-poppy unit-port-reset-verilator

unit-port-reset-poppy:
	@mkdir -p $(PORT_RESET_BUILD)
	@poppy sim $(UNIT_CELLS) $(PORT_RESET_SOURCES) --top ccp_top_port_reset_tb --seed $(UNIT_SEED) --threads $(UNIT_THREADS) \
		$(PORT_RESET_PLUSARGS) > $(PORT_RESET_BUILD)/poppy.log 2>&1; status=$$?; \
	grep '^UNIT FAIL' $(PORT_RESET_BUILD)/poppy.log; \
	$(call unit_verdict,$(PORT_RESET_BUILD)/poppy.log,UNIT PASS,port-reset in Poppy); \
	test $$status -eq 0 || { echo "port-reset in Poppy exited with $$status"; exit 1; }

unit-port-reset-verilator:
	@mkdir -p $(PORT_RESET_BUILD)
	@$(VERILATOR_UNIT) -j $(UNIT_THREADS) --top-module ccp_top_port_reset_tb -Mdir $(PORT_RESET_BUILD)/verilator \
		$(UNIT_CELLS) $(PORT_RESET_SOURCES) > $(PORT_RESET_BUILD)/verilator_build.log 2>&1 \
		|| { tail -n 20 $(PORT_RESET_BUILD)/verilator_build.log; exit 1; }
	@$(PORT_RESET_BUILD)/verilator/Vccp_top_port_reset_tb +verilator+seed+$(UNIT_SEED) $(PORT_RESET_PLUSARGS) \
		> $(PORT_RESET_BUILD)/verilator.log 2>&1; status=$$?; \
	grep '^UNIT FAIL' $(PORT_RESET_BUILD)/verilator.log; \
	$(call unit_verdict,$(PORT_RESET_BUILD)/verilator.log,UNIT PASS,port-reset in Verilator); \
	test $$status -eq 0 || { echo "port-reset in Verilator exited with $$status"; exit 1; }

# staging writes around two close core resets
RESET_PAIR_BUILD ?= $(UNIT_BUILD)/reset_pair
RESET_PAIR_SOURCES := $(addprefix $(UNIT_ROOT),$(MODELS) $(ccp_top_RTL) $(filter-out tb/ccp_top_tb.sv,$(BENCH_FILES)) \
	tests/unit/ccp_top_reset_pair_tb.sv)
RESET_PAIR_PLUSARGS := +period_ns=$(BENCH_PERIOD_NS) +seed=$(UNIT_SEED)

.PHONY: unit-reset-pair unit-reset-pair-poppy unit-reset-pair-verilator

unit-reset-pair: unit-reset-pair-poppy unit-reset-pair-verilator

unit-reset-pair-poppy:
	@mkdir -p $(RESET_PAIR_BUILD)
	@poppy sim $(UNIT_CELLS) $(RESET_PAIR_SOURCES) --top ccp_top_reset_pair_tb --seed $(UNIT_SEED) --threads $(UNIT_THREADS) \
		$(RESET_PAIR_PLUSARGS) > $(RESET_PAIR_BUILD)/poppy.log 2>&1; status=$$?; \
	grep '^UNIT FAIL' $(RESET_PAIR_BUILD)/poppy.log; \
	$(call unit_verdict,$(RESET_PAIR_BUILD)/poppy.log,UNIT PASS,reset-pair in Poppy); \
	test $$status -eq 0 || { echo "reset-pair in Poppy exited with $$status"; exit 1; }

unit-reset-pair-verilator:
	@mkdir -p $(RESET_PAIR_BUILD)
	@$(VERILATOR_UNIT) -j $(UNIT_THREADS) --top-module ccp_top_reset_pair_tb -Mdir $(RESET_PAIR_BUILD)/verilator \
		$(UNIT_CELLS) $(RESET_PAIR_SOURCES) > $(RESET_PAIR_BUILD)/verilator_build.log 2>&1 \
		|| { tail -n 20 $(RESET_PAIR_BUILD)/verilator_build.log; exit 1; }
	@$(RESET_PAIR_BUILD)/verilator/Vccp_top_reset_pair_tb +verilator+seed+$(UNIT_SEED) $(RESET_PAIR_PLUSARGS) \
		> $(RESET_PAIR_BUILD)/verilator.log 2>&1; status=$$?; \
	grep '^UNIT FAIL' $(RESET_PAIR_BUILD)/verilator.log; \
	$(call unit_verdict,$(RESET_PAIR_BUILD)/verilator.log,UNIT PASS,reset-pair in Verilator); \
	test $$status -eq 0 || { echo "reset-pair in Verilator exited with $$status"; exit 1; }

# Mutants of the gating logic, each run in the simulator on its own copy of
# the sources. Fails when one survives.
GATING_MUTANTS_DIR ?= build/gating_mutants

gating-mutants:
	python3 tests/unit/gating_mutants.py --work $(GATING_MUTANTS_DIR) --jobs $(UNIT_JOBS) --target unit-gating-poppy

# The view's rate against the cycle model, given the decisions that the RTL
# made and the unit bench's latencies (doc/view.rst, "Rate").
.PHONY: unit-rate-model
unit-rate-model:
	@mkdir -p $(UNIT_BUILD)/rate
	@poppy sim $(UNIT_CELLS) $(RATE_SOURCES) --top ccp_view_rate_tb -G LANES=2 --seed $(UNIT_SEED) \
		+keeps=$(UNIT_BUILD)/rate/keeps.txt > $(UNIT_BUILD)/rate/keeps.log 2>&1; \
	$(call unit_verdict,$(UNIT_BUILD)/rate/keeps.log,UNIT PASS,rate with its decisions in Poppy)
	@python3 $(UNIT_ROOT)model/sched_model.py --lanes 2 --keeps $(UNIT_BUILD)/rate/keeps.txt --broadcast 2 --credit 2 --fill 0 \
		> $(UNIT_BUILD)/rate/model.log
	@rtl=$$(sed -n 's/^UNIT PASS: ccp_view_rate_tb, lanes 2, \([0-9]*\) cycles$$/\1/p' $(UNIT_BUILD)/rate/keeps.log); \
	model=$$(sed -n 's/^  \([0-9]*\) cycles, .*/\1/p' $(UNIT_BUILD)/rate/model.log); \
	echo "rate against the cycle model: RTL $$rtl cycles, model $$model cycles"; \
	test -n "$$rtl" && test "$$rtl" = "$$model"

.PHONY: unit-fma unit-fma-poppy unit-fma-verilator synth-fma

unit-fma: unit-fma-poppy unit-fma-verilator

unit-fma-poppy:
	@mkdir -p $(FMA_BUILD)
	@poppy sim $(FMA_SOURCES) --top ccp_fma_tb --seed $(FMA_SEED) +vectors=$(FMA_VECTORS) > $(FMA_BUILD)/poppy.log 2>&1; \
	$(call unit_verdict,$(FMA_BUILD)/poppy.log,UNIT PASS,fma in Poppy)

unit-fma-verilator:
	@mkdir -p $(FMA_BUILD)
	@$(VERILATOR_UNIT) -j $(UNIT_THREADS) --top-module ccp_fma_tb -Mdir $(FMA_BUILD)/verilator $(FMA_SOURCES) \
		> $(FMA_BUILD)/verilator_build.log 2>&1 || { tail -n 20 $(FMA_BUILD)/verilator_build.log; exit 1; }
	@$(FMA_BUILD)/verilator/Vccp_fma_tb +verilator+seed+$(FMA_SEED) +vectors=$(FMA_VECTORS) > $(FMA_BUILD)/verilator.log 2>&1; \
	$(call unit_verdict,$(FMA_BUILD)/verilator.log,UNIT PASS,fma in Verilator)

synth-fma:
	tools/fma_synth.sh $(FMA_BUILD)/synth

UNIT_TARGETS := unit-fma unit-ahb unit-assembler unit-merge unit-view unit-view3 unit-rate unit-rate-model unit-clocks \
	unit-gating unit-port-reset unit-reset-pair
