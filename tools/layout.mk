# layout stages: $(PNR) SCRIPT
LAYOUT_HOOKS := tools/layout_hooks.tcl
PNR = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -no_init -no_splash -threads $(THREADS) -exit
