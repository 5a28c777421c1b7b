# ==============================================================================
#  checks_tools.mk                   Simulator commands of the project checks
# ==============================================================================
# Each command takes the bench's top module next, then the sources.

SIMULATE_RTL   = $(SIMULATOR) --threads 4 --top
SIMULATE_GATES = $(SIMULATOR) --threads 4 -nospecify --top

# Sets a parameter of the bench's top module: $(TOP_PARAMETER)NAME=VALUE
TOP_PARAMETER  = -G
