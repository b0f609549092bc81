# Tool commands and options

# Synthesis reads its settings from the environment and runs one script
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium
export SYNTH_EFFORT
SYNTH = gatesyn $(SYNTH_SCRIPT)

# Place and route runs OpenROAD scripts at a fixed thread count, so runs repeat
PNR = laypnr -exit -no_splash -threads $(NUM_CORES)

# $(call synth_run,LOG) and $(call pnr_run,SCRIPT,LOG) keep the output in the log and show its end on a failure
synth_run = $(SYNTH) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }
pnr_run = $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -n 20 $(2); exit 1; }

# $(call equiv_run,LOG) proves the placed netlist of a level equal to its RTL; only a proof passes
EQUIV = tools/equiv.sh
equiv_run = $(EQUIV) > $(1) 2>&1 && tail -n 1 $(1) || { tail -n 20 $(1); exit 1; }
