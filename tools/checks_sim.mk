# Simulator runs of the project's own checks.
# $(call check_sim,TOP,LOG,LIBRARIES,SOURCES[,PARAMETERS[,PLUSARGS_FILE]]) runs RTL, and
# $(call check_sim_netlist,...) a netlist, with the cells' specify blocks off.
# Both leave the simulator's exit status. The command file is written beside the log.

check_sim_run = printf '%s\n' $(addprefix -v ,$(3)) $(4) > $(2:.log=.f); \
	timeout $(CHECK_SIM_TIMEOUT) poppy sim -f $(2:.log=.f) --top $(1) $(7) --timescale 1ns/1ps --seed 1 \
	--threads $(CHECK_SIM_THREADS) $(addprefix -G ,$(5)) $(if $(6),-f $(6)) > $(2) 2>&1

check_sim = $(call check_sim_run,$(1),$(2),$(3),$(4),$(5),$(6),)
check_sim_netlist = $(call check_sim_run,$(1),$(2),$(3),$(4),$(5),$(6),-nospecify)
