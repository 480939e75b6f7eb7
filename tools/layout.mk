# layout stages: $(PNR) SCRIPT
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
