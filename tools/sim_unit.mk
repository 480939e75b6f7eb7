FMA_BUILD   ?= build/fma
FMA_SEED    ?= 1
FMA_SOURCES := rtl/ccp_fma.sv tests/unit/ccp_fma_tb.sv
FMA_VECTORS := tests/cases/fma_vectors.txt

.PHONY: unit-fma unit-fma-poppy unit-fma-verilator synth-fma

unit-fma: unit-fma-poppy unit-fma-verilator

unit-fma-poppy:
	mkdir -p $(FMA_BUILD)
	poppy sim $(FMA_SOURCES) --top ccp_fma_tb --seed $(FMA_SEED) +vectors=$(FMA_VECTORS) > $(FMA_BUILD)/poppy.log 2>&1; \
	status=$$?; grep -E "mismatch|passed|UNIT" $(FMA_BUILD)/poppy.log; exit $$status

unit-fma-verilator:
	mkdir -p $(FMA_BUILD)
	verilator --binary --timing -j 3 --top-module ccp_fma_tb -Mdir $(FMA_BUILD)/verilator $(FMA_SOURCES) > $(FMA_BUILD)/verilator_build.log 2>&1 || \
	{ tail -n 20 $(FMA_BUILD)/verilator_build.log; exit 1; }
	$(FMA_BUILD)/verilator/Vccp_fma_tb +verilator+seed+$(FMA_SEED) +vectors=$(FMA_VECTORS) > $(FMA_BUILD)/verilator.log 2>&1; \
	status=$$?; grep -E "mismatch|passed|UNIT" $(FMA_BUILD)/verilator.log; exit $$status

synth-fma:
	tools/fma_synth.sh $(FMA_BUILD)/synth
