# ==============================================================================
#  equivalence.mk                    Equivalence of the last layout netlist
# ==============================================================================
# The netlist written from EQUIVALENCE_STAGE is proved against the RTL, with
# the synthesis stages as hints.

EQUIVALENCE_STAGE ?= place

.PHONY: equivalence

equivalence: $(CHECKS)/scan/$(EQUIVALENCE_STAGE).v
	tools/equivalence.sh $< $(BUILD)/synth_stages build/equivalence
