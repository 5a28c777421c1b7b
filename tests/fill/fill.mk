# ==============================================================================
#  fill.mk                           Timing with and without the metal fill
# ==============================================================================

.PHONY: fill-timing fill-timing-eco1 fill-timing-bad fill-timing-table fill-nets fill-place fill-place-eco1 fill-place-bad

# ------------------------------------------------------------------------------
#  Figures with and without fill
# ------------------------------------------------------------------------------
# One session for each fill variant and corner on the final layout of the
# build that the settings name (FLOW_TRIAL may name another), or on FILL_DB.
# Each session times the functional mode at 128 and 140 MHz and the shift
# mode once. Power is then taken by OpenROAD at each grade on what the
# typical sessions left, with the workload's activity of the sign-off run
# at that grade, whose report also gives the table's sign-off column.
# FILL_SETUP_TARGET and FILL_HOLD_TARGET replace the targets of both grades.
# The timing sessions run on one thread each and the power sessions on two,
# to stay within 8 threads.
FILL_OUT              ?= $(CHECKS)/fill
FILL_DB               ?=
FILL_SIGNOFF_DIR      ?= build/signoff/$(DESIGN)
FILL_SIGNOFF_DIR_140  ?= build/signoff/$(DESIGN)_140-base
FILL_ACTIVITY         ?= $(FILL_SIGNOFF_DIR)/activity/activity.tcl
FILL_ACTIVITY_140     ?= $(FILL_SIGNOFF_DIR_140)/activity/activity.tcl
FILL_SETUP_TARGET     ?=
FILL_HOLD_TARGET      ?=
FILL_LAYOUT            = $(subst -threads 2,-threads 1,$(LAYOUT_SIDE))
FILL_TABLE             = python3 tests/fill/fill_table.py --folder $(FILL_OUT) \
                         --signoff 128=$(FILL_SIGNOFF_DIR)/report.json --signoff 140=$(FILL_SIGNOFF_DIR_140)/report.json \
                         $(if $(FILL_SETUP_TARGET),--setup-target $(FILL_SETUP_TARGET)) \
                         $(if $(FILL_HOLD_TARGET),--hold-target $(FILL_HOLD_TARGET))

fill-timing:
	@mkdir -p $(FILL_OUT)
	@rm -f $(FILL_OUT)/*.part $(FILL_OUT)/*.tsv $(FILL_OUT)/*.spef $(FILL_OUT)/*.def
	pids=""; for fill in with without; do for corner in slow typ fast; do \
	    FILL=$$fill FILL_CORNER=$$corner FILL_DB=$(FILL_DB) FILL_OUT=$(FILL_OUT) \
	    $(FILL_LAYOUT) tests/fill/fill_timing.tcl > $(FILL_OUT)/$${fill}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; for pid in $$pids; do wait $$pid || echo "fill-timing: a session failed"; done
	pids=""; for fill in with without; do for grade in 128 140; do \
	    activity=$(FILL_ACTIVITY); test $$grade = 140 && activity=$(FILL_ACTIVITY_140); \
	    FILL=$$fill FILL_OUT=$(FILL_OUT) FILL_GRADE=$$grade FILL_ACTIVITY=$$activity \
	    openroad -threads 2 -no_splash -exit tests/fill/fill_power.tcl > $(FILL_OUT)/$${fill}_power_$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; done; for pid in $$pids; do wait $$pid || echo "fill-timing: a power session failed"; done
	@rm -f $(FILL_OUT)/*_typ.def $(FILL_OUT)/*_typ.spef
	$(FILL_TABLE)

# The same on the final layout of ECO 1 and its sign-off runs
fill-timing-eco1:
	+$(MAKE) --no-print-directory fill-timing FILL_DB=$(ECO1_DIR)/finish.odb FILL_OUT=$(CHECKS)/eco1/fill \
	    FILL_SIGNOFF_DIR=build/signoff/$(DESIGN)_eco1 FILL_SIGNOFF_DIR_140=build/signoff/$(DESIGN)_140-eco1

# The table of the last fill-timing run again, in a folder of its own,
# with a setup target of 1.0 ns at both grades, which the slow corner's
# functional paths cannot meet. It passes only if the table fails on the
# setup slack rows of both grades and on the listing bound, and on nothing
# else. Figures that the layout misses in the run itself are left out of
# the comparison.
fill-timing-bad:
	@mkdir -p $(FILL_OUT)/bad
	$(FILL_TABLE) --output $(FILL_OUT)/bad/good > $(FILL_OUT)/bad/good.log 2>&1 || true
	status=0; $(FILL_TABLE) --output $(FILL_OUT)/bad --setup-target 1.0 > $(FILL_OUT)/bad/table.log 2>&1 || status=$$?; \
	grep '^PASS\|^FAIL' $(FILL_OUT)/bad/table.log; \
	test $$status -ne 0 && ! grep -q '^PASS' $(FILL_OUT)/bad/table.log && \
	    grep -qE '^FAIL  fill-timing  setup slack func 128 MHz slow: ' $(FILL_OUT)/bad/table.log && \
	    grep -qE '^FAIL  fill-timing  setup slack func 140 MHz slow: ' $(FILL_OUT)/bad/table.log && \
	    ! grep '^FAIL' $(FILL_OUT)/bad/table.log | grep -vxFf <(grep '^FAIL' $(FILL_OUT)/bad/good.log) | \
	        grep -vqE '^FAIL  fill-timing  (setup slack |the sessions listed fewer)'

# The table alone, on the parts of the last run
fill-timing-table:
	$(FILL_TABLE)

# ------------------------------------------------------------------------------
#  Nets that keep a wider spacing to fill
# ------------------------------------------------------------------------------
# The nets on paths and slews of the last fill-timing run that came within
# the margins of a target join the flow's list, which keeps its own nets.
FILL_NETS         := flow/fill_nets.txt
FILL_NET_MARGINS  ?= --net-margin-setup 0.04 --net-margin-hold 0.02 --net-margin-slew 4

fill-nets:
	@mkdir -p $(FILL_OUT)/nets
	$(FILL_TABLE) --output $(FILL_OUT)/nets $(FILL_NET_MARGINS) > $(FILL_OUT)/nets/table.log 2>&1 || true
	@test -f $(FILL_OUT)/nets/fill_short_nets.txt
	{ sed -n '/^#/p' $(FILL_NETS); { grep -v '^#' $(FILL_NETS); cat $(FILL_OUT)/nets/fill_short_nets.txt; } | sort -u; } > $(FILL_OUT)/nets/merged.txt
	@echo "fill-nets: $$(grep -vc '^#' $(FILL_NETS)) nets before, $$(grep -vc '^#' $(FILL_OUT)/nets/merged.txt) after"
	mv $(FILL_OUT)/nets/merged.txt $(FILL_NETS)

# ------------------------------------------------------------------------------
#  Where the fill lies
# ------------------------------------------------------------------------------
# No fill over an SRAM on Metal1 to Metal4, none within the kit's fill
# spacing of the die edge, and fill on every layer that the rules name. The
# bad run plants one shape over an SRAM and one at the edge, and passes
# only if the check fails on both.
FILL_PLACE_DB ?= $(BUILD)/finish.odb

fill-place:
	@mkdir -p $(FILL_OUT)
	FILL_DB=$(FILL_PLACE_DB) $(LAYOUT_SIDE) tests/fill/fill_place.tcl 2>&1 | tee $(FILL_OUT)/fill_place.log
	@grep -q '^PASS  fill-place' $(FILL_OUT)/fill_place.log

fill-place-eco1:
	+$(MAKE) --no-print-directory fill-place FILL_PLACE_DB=$(ECO1_DIR)/finish.odb FILL_OUT=$(CHECKS)/eco1/fill

fill-place-bad:
	@mkdir -p $(FILL_OUT)
	FILL_PLANT=1 FILL_DB=$(FILL_PLACE_DB) $(LAYOUT_SIDE) tests/fill/fill_place.tcl > $(FILL_OUT)/fill_place_bad.log 2>&1 || true
	grep '^PASS\|^FAIL\|over an SRAM\|die edge' $(FILL_OUT)/fill_place_bad.log
	grep -q '^FAIL  fill-place  2 faults' $(FILL_OUT)/fill_place_bad.log && \
	    grep -q 'over an SRAM' $(FILL_OUT)/fill_place_bad.log && grep -q 'of the die edge' $(FILL_OUT)/fill_place_bad.log
