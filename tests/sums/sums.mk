# ==============================================================================
#  sums.mk                           Lane sums wire and activity report
# ==============================================================================

# Cell spread, wire by class and toggle rate of each lane's sums on a placed
# or routed database. Sign-off's activity file and instance power table are
# read when the build has them, or when named.
SUMS_DB       ?= $(BUILD)/finish.odb
SUMS_OUT      ?= build/checks/sums
SUMS_ACTIVITY ?= $(wildcard build/signoff/$(DESIGN)/activity/activity.tcl)
SUMS_POWER    ?= $(wildcard build/signoff/$(DESIGN)/power/instances.tsv)
SUMS_NAME     := $(basename $(notdir $(SUMS_DB)))

.PHONY: sums-wire

sums-wire:
	@test -s $(SUMS_DB) || { echo "sums-wire: no database $(SUMS_DB)"; exit 1; }
	@mkdir -p $(SUMS_OUT)
	SUMS_DB=$(SUMS_DB) SUMS_REPORT=$(SUMS_OUT)/$(SUMS_NAME).txt SUMS_TABLE=$(SUMS_OUT)/$(SUMS_NAME).tsv \
	    SUMS_ACTIVITY=$(SUMS_ACTIVITY) SUMS_POWER=$(SUMS_POWER) \
	    $(LAYOUT_SIDE) tests/sums/sums_wire.tcl > $(SUMS_OUT)/$(SUMS_NAME).log 2>&1 \
	    || { echo "sums-wire: failed, see $(SUMS_OUT)/$(SUMS_NAME).log"; grep 'sums_wire:\|Error' $(SUMS_OUT)/$(SUMS_NAME).log; exit 1; }
	@cat $(SUMS_OUT)/$(SUMS_NAME).txt

# ------------------------------------------------------------------------------
#  Sums wire against its target
# ------------------------------------------------------------------------------
# The three classes of each lane together, routed on a routed database and
# by Steiner estimate on a placed one (specification, section 8.2).
SUMS_LIMIT_ROUTED  ?= 1037 947
SUMS_LIMIT_STEINER ?= 980 906

.PHONY: check-sums check-sums-bad

check-sums: sums-wire
	python3 tests/sums/check_sums.py $(SUMS_OUT)/$(SUMS_NAME).tsv \
	    --routed $(SUMS_LIMIT_ROUTED) --steiner $(SUMS_LIMIT_STEINER)

# The same table must fail against limits 10% under full9's figures.
check-sums-bad:
	status=0; python3 tests/sums/check_sums.py tests/sums/full9_finish.tsv --routed 906 827 --steiner 875 800 || status=$$?; \
	test $$status -eq 1
