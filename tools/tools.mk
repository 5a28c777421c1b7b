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
# laypnr takes the OpenROAD scripts in flow/ as they are. Its own commands
# are called from the procedures in layout_hooks.tcl.
LAYOUT         = laypnr -threads $(THREADS) -no_splash -exit
# Side sessions that run four at a time, such as the clock spread reports
LAYOUT_SIDE    = laypnr -threads 2 -no_splash -exit
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# ------------------------------------------------------------------------------
#  Simulation and equivalence
# ------------------------------------------------------------------------------
SIMULATOR      = poppy sim
EQUIVALENCE    = eqcheck --config

TOOL_VERSIONS  = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
