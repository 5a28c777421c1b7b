# ==============================================================================
#  clock.mk                          Clock insertion and ring port figures
# ==============================================================================

.PHONY: insertion ring-figures

# ------------------------------------------------------------------------------
#  Insertion delay of clk
# ------------------------------------------------------------------------------
# Reads the final layout of the build that the settings name (FLOW_TRIAL may
# name another), its slow timing view and sign-off's slow parasitics and
# report. An empty variable takes that default, and none leaves the view or
# sign-off out.
INSERTION_OUT     ?= $(CHECKS)/insertion
INSERTION_DB      ?=
INSERTION_VIEWS   ?=
INSERTION_SIGNOFF ?=

insertion:
	@mkdir -p $(INSERTION_OUT)
	INSERTION_OUT=$(INSERTION_OUT) INSERTION_DB=$(INSERTION_DB) INSERTION_VIEWS=$(INSERTION_VIEWS) \
	    INSERTION_SIGNOFF=$(INSERTION_SIGNOFF) $(LAYOUT) tests/clock/insertion.tcl \
	    > $(INSERTION_OUT)/insertion.log 2>&1; status=$$?; \
	grep '^PASS\|^FAIL' $(INSERTION_OUT)/insertion.log; \
	test $$status -eq 0 && grep -q '^PASS  insertion' $(INSERTION_OUT)/insertion.log

# ------------------------------------------------------------------------------
#  Ring port figures from the timing views
# ------------------------------------------------------------------------------
RING_FIGURES_VIEWS   ?= $(BUILD)/views
RING_FIGURES_CORNERS ?= slow typ fast

ring-figures:
	@mkdir -p $(CHECKS)
	python3 tests/views/ring_figures.py \
	    $(foreach corner,$(RING_FIGURES_CORNERS),--lib $(corner)=$(RING_FIGURES_VIEWS)/$(DESIGN)_$(corner).lib) \
	    --out $(CHECKS)/ring_figures.txt
