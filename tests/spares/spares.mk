# ==============================================================================
#  spares.mk                         Spare group checks on both layouts
# ==============================================================================

.PHONY: check-spares check-spares-eco1 check-spares-bad

# ------------------------------------------------------------------------------
#  Spare groups
# ------------------------------------------------------------------------------
# Groups, regions, distance, ties and outputs on the final layout, or on
# SPARES_DB. SPARES_USED names the list of spare cells that an ECO took.
SPARES_DB          ?= $(BUILD)/finish.odb
SPARES_USED        ?=
SPARE_MAX_DISTANCE ?= 160
SPARE_MAX_CHANNEL_DISTANCE ?= 300
SPARES_OUT         ?= $(CHECKS)/spares

check-spares:
	@test -s $(SPARES_DB) || { echo "check-spares: no $(SPARES_DB)"; exit 1; }
	@mkdir -p $(SPARES_OUT)
	CHECK_DB=$(SPARES_DB) SPARES_USED=$(SPARES_USED) SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE) \
	    SPARE_MAX_CHANNEL_DISTANCE=$(SPARE_MAX_CHANNEL_DISTANCE) \
	    $(LAYOUT) tests/spares/check_spares.tcl 2>&1 | tee $(SPARES_OUT)/check_spares.log

# The same on the layout of ECO 1, with the list of spares that it used
check-spares-eco1:
	+$(MAKE) --no-print-directory check-spares SPARES_DB=$(ECO1_DIR)/finish.odb \
	    SPARES_USED=$(ECO1_DIR)/spares_used.txt SPARES_OUT=$(CHECKS)/spares_eco1

# ------------------------------------------------------------------------------
#  Failure on a bad layout
# ------------------------------------------------------------------------------
# A copy of the layout without the groups of SPARES_BAD_REGION and with one
# tie net on 9 loads (tests/spares/bad_spares.tcl). The check runs on the
# layout and on the copy, and this passes only if the copy fails and its
# new failures are exactly that region's count and the tie fanout.
SPARES_BAD        := $(CHECKS)/spares_bad
SPARES_BAD_SOURCE ?= $(BUILD)/finish.odb
SPARES_BAD_REGION ?= pose

check-spares-bad:
	@test -s $(SPARES_BAD_SOURCE) || { echo "check-spares-bad: no $(SPARES_BAD_SOURCE)"; exit 1; }
	@mkdir -p $(SPARES_BAD)
	@rm -f $(SPARES_BAD)/bad.odb
	BAD_SOURCE=$(SPARES_BAD_SOURCE) BAD_TARGET=$(SPARES_BAD)/bad.odb BAD_REGION=$(SPARES_BAD_REGION) \
	    $(LAYOUT) tests/spares/bad_spares.tcl > $(SPARES_BAD)/bad_spares.log 2>&1
	@test -s $(SPARES_BAD)/bad.odb
	@grep '^bad_spares:' $(SPARES_BAD)/bad_spares.log
	CHECK_DB=$(SPARES_BAD_SOURCE) $(LAYOUT) tests/spares/check_spares.tcl > $(SPARES_BAD)/source.log 2>&1 || true
	status=0; CHECK_DB=$(SPARES_BAD)/bad.odb $(LAYOUT) tests/spares/check_spares.tcl > $(SPARES_BAD)/check.log 2>&1 || status=$$?; \
	grep '^FAIL' $(SPARES_BAD)/check.log; \
	added=$$(comm -13 <(awk '$$1 == "FAIL" { print $$2 }' $(SPARES_BAD)/source.log | sort) \
	                  <(awk '$$1 == "FAIL" { print $$2 }' $(SPARES_BAD)/check.log | sort) | xargs); \
	echo "failures added by the faults: $${added:-none}"; \
	grep -q '^layout ' $(SPARES_BAD)/source.log && test $$status -eq 1 && \
	    test "$$added" = "region_$(SPARES_BAD_REGION) tie_loads" && grep -q '^FAIL  tie_loads .* 9 loads' $(SPARES_BAD)/check.log
