# ==============================================================================
#  tools.mk                          Tool commands used by the Makefile
# ==============================================================================

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
# gatesyn runs tools/synth.tcl and reads its inputs from the environment.
SYNTHESIS      = gatesyn tools/synth.tcl

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------
# laypnr takes the OpenROAD scripts in flow/ as they are.
LAYOUT         = laypnr -threads $(THREADS) -no_splash -exit

# ------------------------------------------------------------------------------
#  Simulation and equivalence
# ------------------------------------------------------------------------------
SIMULATOR      = poppy sim
EQUIVALENCE    = eqcheck --config

TOOL_VERSIONS  = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
