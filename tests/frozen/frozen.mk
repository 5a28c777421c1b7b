# ==============================================================================
#  frozen.mk                         Gated RTL against the frozen RTL
# ==============================================================================
# The frozen RTL is taken from the history at every run, so these checks
# need the repository's history as well as its checkout.

FROZEN_COMMIT := 36b417a
FROZEN        := $(CHECKS)/frozen
FROZEN_SEEDS  ?= 31 32 33 34 35 36
FROZEN_GATED  ?= $(CHECK_RTL)

.PHONY: frozen-units frozen-compare frozen-compare-bad

# $(call frozen_copy,FOLDER) leaves the frozen RTL in FOLDER/rtl
define frozen_copy
rm -rf $(1)
mkdir -p $(1)
git archive $(FROZEN_COMMIT) rtl | tar -x -C $(1)
endef

# ------------------------------------------------------------------------------
#  Unit proofs
# ------------------------------------------------------------------------------
frozen-units:
	$(call frozen_copy,$(FROZEN)/units)
	python3 tests/frozen/units.py --list tests/frozen/units.txt --frozen $(FROZEN)/units/rtl --gated rtl
	python3 tests/frozen/frozen_rtl.py $(FROZEN)/units/rtl --scan-ports rtl
	$(FROZEN_PROVE) tests/frozen/units.txt $(FROZEN)/units/rtl rtl $(FROZEN)/units/proofs

# ------------------------------------------------------------------------------
#  Lockstep comparison
# ------------------------------------------------------------------------------
# The bench is copied with frozen_lockstep in place of the design, which
# holds the gated top and the frozen top, renamed with frozen_.
define frozen_compare_setup
$(call frozen_copy,$(1))
python3 tests/frozen/frozen_rtl.py $(1)/rtl --prefix frozen_
@test "$$(grep -c '^  galangal_icp dut ($$' tb/galangal_icp_tb.sv)" -eq 1 || \
    { echo "FAIL  frozen_compare  tb/galangal_icp_tb.sv has no single 'galangal_icp dut ('"; exit 1; }
sed 's/^  galangal_icp dut ($$/  frozen_lockstep dut (/' tb/galangal_icp_tb.sv > $(1)/galangal_icp_tb.sv
endef

# $(call frozen_simulate,FOLDER,GATED RTL)
frozen_simulate = $(SIMULATE_RTL) galangal_icp_tb $(1)/galangal_icp_tb.sv tests/frozen/frozen_lockstep.sv \
    $(2) $(1)/rtl/*.v $(MODELS)

# Every run of the design's bench, then more random traffic
frozen-compare:
	$(call frozen_compare_setup,$(FROZEN)/compare)
	status=0; \
	$(BENCH_RUNS) --name frozen_compare --log-dir $(FROZEN)/compare/runs -- \
	    $(call frozen_simulate,$(FROZEN)/compare,$(FROZEN_GATED)) || status=1; \
	$(BENCH_RUNS) --name frozen_compare_random --log-dir $(FROZEN)/compare/random \
	    $(foreach seed,$(FROZEN_SEEDS),--run "+test=random +seed=$(seed)") -- \
	    $(call frozen_simulate,$(FROZEN)/compare,$(FROZEN_GATED)) || status=1; \
	python3 tests/frozen/totals.py --name frozen_compare $(FROZEN)/compare/runs $(FROZEN)/compare/random \
	    || status=1; \
	exit $$status

# The last digit of every quotient is changed on a copy of the gated RTL.
# The check passes only if the workload run then fails on a quotient.
FROZEN_MUTANT_TEXT := quotient[index] <= {quotient[index][29:0], digit};
FROZEN_MUTANT      := s/quotient\[index\] <= {quotient\[index\]\[29:0\], digit};/quotient[index] <= {quotient[index][29:0], digit[1], digit[0] ^ (count == 4'd15)};/

frozen-compare-bad:
	@test "$$(grep -c -F '$(FROZEN_MUTANT_TEXT)' rtl/icp_reciprocal.v)" -eq 1 || \
	    { echo "FAIL  frozen-compare-bad  mutant pattern not found once in rtl/icp_reciprocal.v"; exit 1; }
	$(call frozen_compare_setup,$(FROZEN)/bad)
	mkdir -p $(FROZEN)/bad/gated
	cp $(CHECK_RTL) $(FROZEN)/bad/gated/
	sed -i "$(FROZEN_MUTANT)" $(FROZEN)/bad/gated/icp_reciprocal.v
	@! cmp -s rtl/icp_reciprocal.v $(FROZEN)/bad/gated/icp_reciprocal.v || \
	    { echo "FAIL  frozen-compare-bad  the mutant left icp_reciprocal.v unchanged"; exit 1; }
	status=0; $(BENCH_RUNS) --name frozen_compare --log-dir $(FROZEN)/bad/runs --run "+test=workload" -- \
	    $(call frozen_simulate,$(FROZEN)/bad,$(FROZEN)/bad/gated/*.v) || status=$$?; \
	grep '^BENCH FAIL' $(FROZEN)/bad/runs/test=workload.log; \
	if [ $$status -ne 0 ] && grep -q '^BENCH FAIL: frozen compare: u_reciprocal.quotient\[' $(FROZEN)/bad/runs/test=workload.log; \
	then echo "PASS  frozen-compare-bad  the comparison fails on a quotient"; \
	else echo "FAIL  frozen-compare-bad  exit $$status without a quotient difference"; exit 1; fi
