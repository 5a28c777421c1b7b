# ==============================================================================
#  paths.mk                          Worst setup endpoints by path class
# ==============================================================================

# The worst PATHS_COUNT setup endpoints of clk at the slow corner in func,
# one session on PATHS_DB, then the table by class and region. PATHS_SDC
# empty takes the flow's functional constraints, and PATHS_PARASITICS auto
# extracts a database with detailed wires and routes one without them
# globally (extraction, global_route or placement force one). FLOW_TRIAL
# names another build's settings.
PATHS_DB          ?= $(BUILD)/route.odb
PATHS_SDC         ?=
PATHS_PARASITICS  ?= auto
PATHS_COUNT       ?= 500
PATHS_OUT         ?= build/checks/paths/$(basename $(notdir $(PATHS_DB)))
PATHS_THREADS     ?= 4

.PHONY: path-classes

path-classes: THREADS = $(PATHS_THREADS)
path-classes:
	@test -s $(PATHS_DB) || { echo "path-classes: no database $(PATHS_DB)"; exit 1; }
	@mkdir -p $(PATHS_OUT)
	@rm -f $(PATHS_OUT)/paths.tsv $(PATHS_OUT)/classes.txt $(PATHS_OUT)/classes.tsv
	PATHS_DB=$(PATHS_DB) PATHS_SDC=$(PATHS_SDC) PATHS_PARASITICS=$(PATHS_PARASITICS) \
	    PATHS_COUNT=$(PATHS_COUNT) PATHS_OUT=$(PATHS_OUT) \
	    $(LAYOUT) tests/paths/path_classes.tcl > $(PATHS_OUT)/session.log 2>&1 \
	    || { echo "path-classes: session failed, see $(PATHS_OUT)/session.log"; grep 'path_classes:\|Error' $(PATHS_OUT)/session.log; exit 1; }
	python3 tests/paths/path_classes.py $(PATHS_OUT)/paths.tsv --output $(PATHS_OUT)
