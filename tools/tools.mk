# Tools of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Versions, part of every stage key so that a new tool redoes the stage
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)

# Synthesis runs one script, which reads BLOCK, BLOCK_DIR, RTL_FILES and FLOW_SDC
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SCRIPTS := tools/synth.tcl

# Layout steps are OpenROAD scripts; the router's own settings come in as hooks
PNR = $(PNR_TOOL) -threads $(NUM_THREADS) -no_splash -exit
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_ECO_HOOKS := tools/pnr_eco_hooks.tcl
