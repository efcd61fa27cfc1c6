# TOOLS
# One thread count for every run, so that runs repeat exactly.
THREADS := 8

SYNTH_SCRIPT := tools/synth.tcl
SYNTH := gatesyn $(SYNTH_SCRIPT)
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)
EQUIVALENCE := tools/eqcheck.sh
PNR_HOOKS := tools/layout_hooks.tcl
RESET_SIM := tools/reset_sim.sh
GATE_SIM := tools/gate_sim.sh
