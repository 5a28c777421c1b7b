# ==============================================================================
#  checks.mk                         Project checks beside sign-off
# ==============================================================================

include tools/checks_tools.mk

CHECKS      := build/checks
KIT_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(foreach name,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,$(KIT_VIEWS)/sg13g2_sram/verilog/$(name).v)
MODELS      := $(CELL_MODELS) $(SRAM_MODELS)
CHECK_RTL   := $(wildcard rtl/*.v)
RUN_BENCH   := python3 tests/run_bench.py

# The checks read what the flow has built and never start a flow stage, so
# a missing database, netlist or GDS fails them.

.PHONY: checks scan-shift reset-xcheck reset-xcheck-gates two-copies layout-facts \
        bench-probes lanes1 ring-map

checks: scan-shift reset-xcheck reset-xcheck-gates two-copies layout-facts \
        bench-probes lanes1 ring-map check-regions

# ------------------------------------------------------------------------------
#  Scan shift on the stitched netlist
# ------------------------------------------------------------------------------
SCAN_STAGE   ?= finish
SCAN_NETLIST ?= $(CHECKS)/scan/$(SCAN_STAGE).v
SCAN_REPORT  ?= $(BUILD)/scan_chains.rpt

$(CHECKS)/scan/%.v: FORCE
	@mkdir -p $(@D)
	SCAN_DB=$(BUILD)/$*.odb SCAN_NETLIST=$@ $(LAYOUT) tests/scan_shift/write_netlist.tcl 2>&1 | tee $(CHECKS)/scan/write_$*.log
	@test -s $@

scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS)/scan
	python3 tests/scan_shift/chains.py --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) \
	    --plusargs $(CHECKS)/scan/chains.f
	$(RUN_BENCH) --name scan_shift --log $(CHECKS)/scan/scan_shift.log -- \
	    $(SIMULATE_GATES) scan_shift_tb tests/scan_shift/scan_shift_tb.sv $(SCAN_NETLIST) $(MODELS) \
	    -f $(CHECKS)/scan/chains.f

# ------------------------------------------------------------------------------
#  Four-state reset
# ------------------------------------------------------------------------------
RESET_NETLISTS ?= $(BUILD)/synth.v $(SCAN_NETLIST)

reset-xcheck:
	@mkdir -p $(CHECKS)/reset
	$(RUN_BENCH) --name reset_xcheck --log $(CHECKS)/reset/rtl.log -- \
	    $(SIMULATE_RTL) reset_xcheck_tb tests/reset_xcheck/reset_xcheck_tb.sv $(CHECK_RTL) $(MODELS) \
	    $(RESET_XCHECK_ARGS)

reset-xcheck-gates: $(filter $(CHECKS)/%,$(RESET_NETLISTS))
	@mkdir -p $(CHECKS)/reset
	status=0; $(foreach netlist,$(RESET_NETLISTS),\
	    $(RUN_BENCH) --name reset_xcheck --log $(CHECKS)/reset/$(basename $(notdir $(netlist))).log -- \
	    $(SIMULATE_GATES) reset_xcheck_tb tests/reset_xcheck/reset_xcheck_tb.sv $(netlist) $(MODELS) \
	    $(RESET_XCHECK_ARGS) || status=1;) exit $$status

# ------------------------------------------------------------------------------
#  Two copies on one ring
# ------------------------------------------------------------------------------
two-copies:
	@mkdir -p $(CHECKS)/ring
	$(RUN_BENCH) --name two_copies --log $(CHECKS)/ring/two_copies.log -- \
	    $(SIMULATE_RTL) two_copies_tb tests/two_copies/two_copies_tb.sv $(CHECK_RTL) $(MODELS) \
	    $(TWO_COPIES_ARGS)

# ------------------------------------------------------------------------------
#  Layout facts
# ------------------------------------------------------------------------------
LAYOUT_GDS      ?= $(BUILD)/final.gds
LAYOUT_NETLISTS ?= $(BUILD)/synth.v $(BUILD)/final.v
LAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

layout-facts:
	$(LAYOUT_PYTHON) tests/layout_facts.py --gds $(LAYOUT_GDS) $(addprefix --netlist ,$(LAYOUT_NETLISTS))

# ------------------------------------------------------------------------------
#  Testbench with latency probes
# ------------------------------------------------------------------------------
# The probes reach into the RTL, so these runs take the RTL alone. Each run
# of the design's bench is repeated with them.
BENCH_RUNS  := python3 tests/bench_runs.py
PROBE_BENCH := tb/galangal_icp_tb.sv tb/galangal_icp_probes.sv
PROBE_RTL   ?= $(CHECK_RTL)

bench-probes:
	@mkdir -p $(CHECKS)/bench_probes
	$(BENCH_RUNS) --name bench_probes --log-dir $(CHECKS)/bench_probes --source probes -- \
	    $(SIMULATE_RTL) galangal_icp_tb $(PROBE_BENCH) $(PROBE_RTL) $(MODELS) +latency_probes

# ------------------------------------------------------------------------------
#  One lane
# ------------------------------------------------------------------------------
LANES1_TOP   := $(CHECKS)/lanes1/galangal_icp.v
LANES1_BENCH ?= 1
LANES1_ARGS  ?=

lanes1:
	@mkdir -p $(CHECKS)/lanes1
	python3 tests/lanes1.py --top rtl/galangal_icp.v --top-copy $(LANES1_TOP)
	$(BENCH_RUNS) --name lanes1 --log-dir $(CHECKS)/lanes1 --source probes -- \
	    $(SIMULATE_RTL) galangal_icp_tb $(PROBE_BENCH) $(LANES1_TOP) $(filter-out rtl/galangal_icp.v,$(CHECK_RTL)) \
	    $(MODELS) $(TOP_PARAMETER)LANES=$(LANES1_BENCH) +latency_probes $(LANES1_ARGS)

# ------------------------------------------------------------------------------
#  Ring register map
# ------------------------------------------------------------------------------
RING_MAP_DOC ?= doc/interface.rst

ring-map:
	@mkdir -p $(CHECKS)/ring_map
	python3 tests/ring_map/ring_map.py --doc $(RING_MAP_DOC) --out $(CHECKS)/ring_map/map.hex
	$(RUN_BENCH) --name ring_map --log $(CHECKS)/ring_map/ring_map.log -- \
	    $(SIMULATE_RTL) ring_map_tb tests/ring_map/ring_map_tb.sv $(CHECK_RTL) $(MODELS) \
	    +map=$(CHECKS)/ring_map/map.hex
