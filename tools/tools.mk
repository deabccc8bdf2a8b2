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
