# ==============================================================================
#  eco1.mk                           Sources, netlist and layout of the ECOs
# ==============================================================================
# ECO 1 and ECO 2 are built together as one layout (revision 1.7.2). Their
# RTL, testbench and model changes stand as patches in eco/, applied ECO 1
# first. The base sources are copied under build/ and patched there, and a
# design file naming the copies is written beside them. The layout starts
# from the base's finished database, which it reads and never writes.

ECO1_DIR     := build/galangal_icp_eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_LOGS    := $(ECO1_DIR)/logs
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch))
ECO1_BENCH   := eco/eco1_bench.txt

.PHONY: eco1-source eco1-synth eco1 eco1-views

# $(call eco1_stamp,NAME,FILES): as stamp, in the ECO's folder
define eco1_stamp
@mkdir -p $(ECO1_DIR) $(ECO1_LOGS)
@sha256sum $(2) > $(ECO1_DIR)/$(1).sha.new
@if cmp -s $(ECO1_DIR)/$(1).sha.new $(ECO1_DIR)/$(1).sha; then rm $(ECO1_DIR)/$(1).sha.new; else mv $(ECO1_DIR)/$(1).sha.new $(ECO1_DIR)/$(1).sha; fi
endef

# ------------------------------------------------------------------------------
#  Patched sources
# ------------------------------------------------------------------------------
$(ECO1_DIR)/source.sha: FORCE
	$(call eco1_stamp,source,$(RTL) tb/*.sv model/*.py design.json $(ECO1_PATCHES) $(wildcard $(ECO1_BENCH)) eco/eco1_design.py)

$(ECO1_SRC)/design.json: $(ECO1_DIR)/source.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/eco1_design.py design.json $(ECO1_SRC) $(ECO1_BENCH) > $@.new
	mv $@.new $@

eco1-source: $(ECO1_SRC)/design.json

# ------------------------------------------------------------------------------
#  Netlist of the patched RTL
# ------------------------------------------------------------------------------
# Sign-off compares the ECO's layout with this netlist.
$(ECO1_DIR)/synth.sha: $(ECO1_SRC)/design.json $(BUILD)/macros.tcl FORCE
	$(call eco1_stamp,synth,tools/synth.tcl $(ECO1_SRC)/design.json $(wildcard $(ECO1_SRC)/rtl/*.v) $(SDC) $(BUILD)/macros.tcl)

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.sha
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))' > $(ECO1_DIR)/rtl.f
	BUILD_DIR=$(ECO1_DIR) DESIGN=$(DESIGN) MACRO_LIST=$(BUILD)/macros.tcl RTL_LIST=$(ECO1_DIR)/rtl.f \
	SDC_FILE=$(FLOW_SDC) $(SYNTHESIS) 2>&1 | tee $(ECO1_LOGS)/synth.log
	@test -s $@

eco1-synth: $(ECO1_DIR)/synth.v

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------
$(ECO1_DIR)/finish.sha: $(BUILD)/finish.odb FORCE
	$(call eco1_stamp,finish,flow/eco_patch.tcl flow/fill.tcl $(FILLS) eco/eco1.tcl eco/eco1_map.tcl eco/eco2.tcl $(FLOW) $(SDC) $(BUILD)/macros.tcl $(BUILD)/finish.odb $(BUILD)/scan_chains.rpt)

$(ECO1_DIR)/finish.odb: $(ECO1_DIR)/finish.sha
	ECO_DIR=$(ECO1_DIR) ECO_SCRIPT='eco/eco1.tcl eco/eco2.tcl' $(LAYOUT) flow/eco_patch.tcl 2>&1 | tee $(ECO1_LOGS)/eco_patch.log
	@test -s $@

$(ECO1_DIR)/gds.sha: $(ECO1_DIR)/finish.odb FORCE
	$(call eco1_stamp,gds,flow/def2gds.py $(ECO1_DIR)/final.def $(BUILD)/macros.tcl)

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/gds.sha
	cp $(BUILD)/macros.tcl $(ECO1_DIR)/macros.tcl
	klayout -zz -r flow/def2gds.py -rd build_dir=$(ECO1_DIR) -rd design=$(DESIGN) 2>&1 | tee $(ECO1_LOGS)/gds.log
	@test -s $@

eco1: $(ECO1_DIR)/final.gds $(ECO1_DIR)/synth.v

# Hand-off views of the ECO's layout, by the base's rules
eco1-views: eco1
	$(MAKE) views BUILD=$(ECO1_DIR)

# ------------------------------------------------------------------------------
#  Checks of the ECO's layout
# ------------------------------------------------------------------------------
# The release targets, region shares, sums wire, insertion against the views
# and sign-off, the views' own check and the withdrawn macro, on the ECO's
# final layout. Its scan flush and spare check stand in make checks.
ECO1_SETTINGS := eco/eco1_settings.tcl
ECO1_CHECKS   := "check-targets FLOW_TRIAL=$(ECO1_SETTINGS) CHECK_TARGETS_OUT=$(CHECKS)/eco1/targets" \
                 "check-regions BUILD=$(ECO1_DIR)" \
                 "check-sums SUMS_DB=$(ECO1_DIR)/finish.odb SUMS_OUT=$(CHECKS)/eco1/sums" \
                 "insertion FLOW_TRIAL=$(ECO1_SETTINGS) INSERTION_OUT=$(CHECKS)/eco1/insertion INSERTION_SIGNOFF=build/signoff/$(DESIGN)_eco1" \
                 "check-views BUILD=$(ECO1_DIR)" \
                 "layout-facts LAYOUT_GDS=$(ECO1_DIR)/final.gds LAYOUT_NETLISTS=$(ECO1_DIR)/final.v" \
                 "layer-density DENSITY_GDS=$(ECO1_DIR)/final.gds DENSITY_OUT=$(CHECKS)/eco1/layer_density.rst" \
                 eco-paths fill-timing-eco1 fill-place-eco1

.PHONY: checks-eco1
checks-eco1:
	+$(RUN_CHECKS) --logs $(CHECKS)/eco1/logs $(CHECK_MAKE_OPTIONS) $(ECO1_CHECKS)

# The ECO's bench with the probes bound, on the patched RTL: the probes time
# the flags' set edge, so that only these runs judge a set and a clear that
# meet in one ring cycle.
.PHONY: bench-probes-eco1
bench-probes-eco1: $(ECO1_SRC)/design.json
	+$(MAKE) --no-print-directory bench-probes CHECKS=$(CHECKS)/eco1 PROBE_JSON=$(ECO1_SRC)/design.json \
	    'PROBE_BENCH=$(ECO1_SRC)/tb/galangal_icp_tb.sv $(ECO1_SRC)/tb/galangal_icp_probes.sv' \
	    'PROBE_RTL=$(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(CHECK_RTL))'

# Picture of the ECO's layout for the README, with the spare groups and the
# spare cells that the ECO used
.PHONY: picture-eco1
picture-eco1: $(ECO1_DIR)/finish.odb
	PICTURE_DEF=$(ECO1_DIR)/final.def PICTURE_SPARES_USED=$(ECO1_DIR)/spares_used.txt QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(ECO1_LOGS)/picture.log
	@test -s doc/layout.png

# Shapes that the ECO changed on each layer of the GDS, and the placed
# instances, for the integration notes (a report, not a check)
.PHONY: mask-changes
mask-changes: $(ECO1_DIR)/final.gds
	@mkdir -p $(CHECKS)/eco1
	klayout -zz -r tests/eco/mask_changes.py -rd base=$(BUILD)/final.gds -rd eco=$(ECO1_DIR)/final.gds \
	    -rd out=$(CHECKS)/eco1/mask_changes.txt 2>&1 | tee $(CHECKS)/eco1/mask_changes.log
	@test -s $(CHECKS)/eco1/mask_changes.txt

# Setup and hold of the ECO's own paths, slow and fast, on sign-off's
# parasitics and constraints of the ECO's run at each speed grade: func and
# shift at 128 MHz, func alone at 140 MHz, whose shift constraints are the
# same. A sign-off folder whose clk period is not its grade's fails. Fails
# under the project's goals of +0.10 ns setup and +0.05 ns hold, which
# sign-off keeps at both grades.
ECO_PATHS_SIGNOFF     ?= build/signoff/$(DESIGN)_eco1
ECO_PATHS_SIGNOFF_140 ?= build/signoff/$(DESIGN)_140-eco1
ECO_PATHS_USED        ?= $(ECO1_DIR)/spares_used.txt
ECO_PATHS             := $(CHECKS)/eco1/eco_paths
ECO_PATHS_GRADES       = 128:$(ECO_PATHS_SIGNOFF):constraints/$(DESIGN)_func.sdc:func,shift \
                         140:$(ECO_PATHS_SIGNOFF_140):constraints/$(DESIGN)_func_140.sdc:func
ECO_PATHS_PERIOD      := import json, sys; period = json.load(open(sys.argv[1]))["figures"]["period_clk_ns"]; \
                         sys.exit(abs(period - float(sys.argv[2])) > 1e-3)

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_PATHS)
	@rm -f $(ECO_PATHS)/*.txt $(ECO_PATHS)/eco_paths.rpt
	status=0; for entry in $(ECO_PATHS_GRADES); do \
	    IFS=: read grade signoff sdc modes <<< "$$entry"; \
	    period=$$(awk '$$1 == "set" && $$2 == "clk_period" { print $$3 }' $$sdc); \
	    python3 -c '$(ECO_PATHS_PERIOD)' $$signoff/report.json $$period 2> /dev/null || \
	        { echo "FAIL  eco_paths  $$signoff holds no sign-off run at $$grade MHz ($$period ns)"; status=1; continue; }; \
	    pids=""; for corner in slow fast; do for mode in $${modes//,/ }; do \
	        ECO_PATHS_DB=$(ECO1_DIR)/finish.odb ECO_PATHS_SIGNOFF=$$signoff ECO_PATHS_USED=$(ECO_PATHS_USED) \
	        ECO_PATHS_CORNER=$$corner ECO_PATHS_MODE=$$mode ECO_PATHS_OUT=$(ECO_PATHS)/$${grade}_$${mode}_$$corner.txt \
	        $(LAYOUT_SIDE) tests/eco/eco_paths.tcl > $(ECO_PATHS)/$${grade}_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    done; done; for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for file in $(ECO_PATHS)/*.txt; do sed "s/^/$$(basename $$file | cut -d_ -f1) MHz  /" $$file; done > $(ECO_PATHS)/eco_paths.rpt; \
	cat $(ECO_PATHS)/eco_paths.rpt; test $$status -eq 0 && test $$(wc -l < $(ECO_PATHS)/eco_paths.rpt) -eq 12 && \
	awk '($$5 == "setup" && $$6 < 0.10) || ($$5 == "hold" && $$6 < 0.05) { print "FAIL  eco_paths  " $$0; bad = 1 } END { exit bad }' $(ECO_PATHS)/eco_paths.rpt
