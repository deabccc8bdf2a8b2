# ----------------------------------------------------------------------------
# tools.mk    Commands of the installed design tools
# ----------------------------------------------------------------------------

# Simulator: four-state, compiles and runs in one call
SIM          ?= poppy
SIM_RUN       = $(SIM) sim --threads 2

# Synthesis, place and route, equivalence
SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIV        ?= eqcheck

# Synthesis runs its own Tcl script, the router the flow's stage scripts
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN       = $(PNR) -exit -no_splash -threads $(FLOW_THREADS)
FLOW_HOOKS    = tools/hooks
