# ==============================================================================
#  Makefile                          Build of galangal_icp, RTL to GDS
# ==============================================================================

DESIGN   := galangal_icp
BUILD    := build/$(DESIGN)
LOGS     := $(BUILD)/logs
THREADS  ?= 8
export THREADS
SHELL    := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_JSON ?= design.json

include tools/tools.mk
include tests/checks.mk
include tools/equivalence.mk
include tools/frozen_units.mk
include tests/frozen/frozen.mk
include tests/sums/sums.mk
include tests/clock/clock.mk
include eco/eco1.mk
include tests/spares/spares.mk
include tests/density/density.mk
include tests/fill/fill.mk
include tests/paths/paths.mk

RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC      := $(wildcard constraints/*.sdc)
# The flow closes to the 140 MHz grade, and its pending rows stand under
# that configuration.
FLOW_SDC   := constraints/$(DESIGN)_func_140.sdc
FLOW_GRADE := $(DESIGN)_140
FLOW     := flow/settings.tcl flow/common.tcl $(LAYOUT_HOOKS)
FILLS    := flow/fill.json flow/fill_nets.txt flow/route_eco.txt

.PHONY: all synth floorplan place cts route eco finish gds views picture signoff early check-floorplan check-regions check-regions-bad check-clock check-clock-bad costs unit-report clean FORCE

all: gds

# ------------------------------------------------------------------------------
#  Content stamps
# ------------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes: each stage has a
# stamp holding the SHA-256 sums of its inputs, rewritten only when they differ.
define stamp
@mkdir -p $(BUILD) $(LOGS)
@sha256sum $(2) > $(BUILD)/$(1).sha.new
@if cmp -s $(BUILD)/$(1).sha.new $(BUILD)/$(1).sha; then rm $(BUILD)/$(1).sha.new; else mv $(BUILD)/$(1).sha.new $(BUILD)/$(1).sha; fi
endef

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
$(BUILD)/macros.sha: FORCE
	$(call stamp,macros,flow/macro_list.tcl $(RTL))
$(BUILD)/macros.tcl: $(BUILD)/macros.sha
	tclsh flow/macro_list.tcl $@ $(RTL)

$(BUILD)/synth.sha: $(BUILD)/macros.tcl FORCE
	$(call stamp,synth,tools/synth.tcl $(RTL) $(SDC) $(BUILD)/macros.tcl)
$(BUILD)/synth.v: $(BUILD)/synth.sha
	printf '%s\n' $(RTL) > $(BUILD)/rtl.f
	BUILD_DIR=$(BUILD) DESIGN=$(DESIGN) MACRO_LIST=$(BUILD)/macros.tcl RTL_LIST=$(BUILD)/rtl.f \
	SDC_FILE=$(FLOW_SDC) $(SYNTHESIS) 2>&1 | tee $(LOGS)/synth.log
	@test -s $@

synth: $(BUILD)/synth.v

# ------------------------------------------------------------------------------
#  Layout stages
# ------------------------------------------------------------------------------
# $(call layout_stage,NAME,SCRIPT INPUTS,PREVIOUS RESULT)
# The stamp waits for the previous result, so that its new content is summed.
define layout_stage
$(BUILD)/$(1).sha: $(3) FORCE
	$$(call stamp,$(1),$(2) $(FLOW) $(SDC) $(BUILD)/macros.tcl $(3))
$(BUILD)/$(1).odb: $(BUILD)/$(1).sha
	$$(LAYOUT) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
	@test -s $$@
$(1): $(BUILD)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/power_sources.tcl,$(BUILD)/synth.v))
$(eval $(call layout_stage,place,flow/place.tcl flow/scan.tcl flow/spares.tcl flow/units.tcl,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,cts,flow/cts.tcl flow/macro_clock.tcl,$(BUILD)/place.odb))
$(eval $(call layout_stage,route,flow/route.tcl flow/macro_clock.tcl,$(BUILD)/cts.odb))
$(eval $(call layout_stage,eco,flow/eco.tcl flow/macro_clock.tcl flow/clock_sizing.tcl,$(BUILD)/route.odb))
$(eval $(call layout_stage,finish,flow/finish.tcl flow/fill.tcl $(FILLS),$(BUILD)/eco.odb))

# Clock arrival of the port registers and macro clock pins against their
# mean, and of each SRAM against its capture flops, at each corner and mode,
# after the tree and after closure. A session that finds a clock outside its
# window fails, and the report is then left as .rpt.new.
SPREAD_CORNERS := slow fast
SPREAD_MODES   := func shift
$(BUILD)/clock_spread_%.rpt: $(BUILD)/%.odb flow/clock_spread.tcl flow/macro_clock.tcl
	@rm -f $(BUILD)/clock_spread_$*_*.part $@
	pids=""; $(foreach corner,$(SPREAD_CORNERS),$(foreach mode,$(SPREAD_MODES),\
	    SPREAD_CORNER=$(corner) SPREAD_MODE=$(mode) SPREAD_DB=$< SPREAD_REPORT=$(BUILD)/clock_spread_$*_$(corner)_$(mode).part \
	    SPREAD_PARASITICS=$(if $(filter cts,$*),placement,extraction) \
	    $(LAYOUT_SIDE) flow/clock_spread.tcl > $(LOGS)/clock_spread_$*_$(corner)_$(mode).log 2>&1 & pids="$$pids $$!";)) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach corner,$(SPREAD_CORNERS),$(foreach mode,$(SPREAD_MODES),$(BUILD)/clock_spread_$*_$(corner)_$(mode).part)) > $@.new; \
	grep '^spread\|^advance' $@.new; \
	if [ $$status -ne 0 ]; then echo "clock spread: a clock is outside its window, see $@.new"; exit 1; fi; \
	mv $@.new $@
cts: $(BUILD)/clock_spread_cts.rpt
eco: $(BUILD)/clock_spread_eco.rpt

# The clock check of the layout that CI builds: spread and SRAM clock
# advance after the tree and after routing. check-clock-bad runs the same
# session on a copy of the tree without the advance (tests/clock/bad_tree.tcl)
# and passes only if that copy fails with every macro outside its window.
check-clock: $(BUILD)/clock_spread_cts.rpt $(BUILD)/clock_spread_route.rpt

CLOCK_BAD := build/checks/clock_bad
check-clock-bad: $(BUILD)/cts.odb
	@mkdir -p $(CLOCK_BAD)
	BAD_SOURCE=$< BAD_TARGET=$(CLOCK_BAD)/bad.odb $(LAYOUT) tests/clock/bad_tree.tcl > $(CLOCK_BAD)/bad_tree.log 2>&1
	@test -s $(CLOCK_BAD)/bad.odb
	status=0; SPREAD_CORNER=slow SPREAD_MODE=func SPREAD_DB=$(CLOCK_BAD)/bad.odb SPREAD_REPORT=$(CLOCK_BAD)/spread.part \
	    SPREAD_PARASITICS=placement $(LAYOUT) flow/clock_spread.tcl > $(CLOCK_BAD)/spread.log 2>&1 || status=$$?; \
	grep '^advance' $(CLOCK_BAD)/spread.part; \
	test $$status -ne 0 && grep -q '^advance clk .* 12 macros outside' $(CLOCK_BAD)/spread.part

# What the SRAM clock advance costs and gains, on a finished layout: SRAM
# input setup and hold, read-path setup and hold, the clock reconvergence
# credit of the read paths, hold buffers and clock buffers, one session for
# each corner and mode (flow/macro_costs.tcl). COST_DB and COST_OUT name
# another layout and folder; the stage is not rebuilt for it.
COST_DB  ?= $(BUILD)/finish.odb
COST_OUT ?= $(BUILD)/macro_costs
costs:
	@test -s $(COST_DB) || { echo "costs: no database $(COST_DB)"; exit 1; }
	@mkdir -p $(COST_OUT)
	pids=""; for corner in slow fast; do for mode in func shift; do \
	    COST_CORNER=$$corner COST_MODE=$$mode COST_DB=$(COST_DB) COST_REPORT=$(COST_OUT)/$${corner}_$${mode}.txt \
	    $(LAYOUT_SIDE) flow/macro_costs.tcl > $(COST_OUT)/$${corner}_$${mode}.log 2>&1 & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "costs: a session failed, see $(COST_OUT)/*.log"; exit 1; fi
	@for part in slow_func slow_shift fast_func fast_shift; do echo "== $$part"; cat $(COST_OUT)/$$part.txt; done

# Cell area of each RTL unit by half, spine and region, routed length of
# the lanes' SRAM and sum nets, and power by unit, on one layout
# (flow/unit_report.tcl). UNIT_POWER and UNIT_FIGURES name sign-off's
# instance power table and report, and without them their sections say so.
UNIT_DB      ?= $(BUILD)/finish.odb
UNIT_OUT     ?= $(BUILD)/unit_report.txt
UNIT_POWER   ?=
UNIT_FIGURES ?=
unit-report:
	@test -s $(UNIT_DB) || { echo "unit-report: no database $(UNIT_DB)"; exit 1; }
	@mkdir -p $(dir $(UNIT_OUT))
	UNIT_DB=$(UNIT_DB) UNIT_REPORT=$(UNIT_OUT) UNIT_POWER=$(UNIT_POWER) UNIT_FIGURES=$(UNIT_FIGURES) \
	    $(LAYOUT_SIDE) flow/unit_report.tcl > $(basename $(UNIT_OUT)).log 2>&1 \
	    || { echo "unit-report: failed, see $(basename $(UNIT_OUT)).log"; tail -n 3 $(basename $(UNIT_OUT)).log; exit 1; }
	@cat $(UNIT_OUT)

# ------------------------------------------------------------------------------
#  GDS and hand-off views
# ------------------------------------------------------------------------------
$(BUILD)/gds.sha: $(BUILD)/finish.odb FORCE
	$(call stamp,gds,flow/def2gds.py $(BUILD)/final.def $(BUILD)/macros.tcl)
$(BUILD)/final.gds: $(BUILD)/gds.sha
	klayout -zz -r flow/def2gds.py -rd build_dir=$(BUILD) -rd design=$(DESIGN) 2>&1 | tee $(LOGS)/gds.log
	@test -s $@
gds: $(BUILD)/final.gds $(BUILD)/clock_spread_cts.rpt $(BUILD)/clock_spread_eco.rpt

include views.mk

# Picture of the final layout for the README.
picture: $(BUILD)/finish.odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	@test -s doc/layout.png

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def

check-floorplan: $(BUILD)/place.odb
	$(LAYOUT) tests/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	$(LAYOUT) tests/check_regions.tcl 2>&1 | tee $(LOGS)/check_regions_place.log

# The region check on release 1.1's placement, where lane 1 fills the west
# strip, must fail. That placement is rebuilt here from the same netlist
# with the floorplan and placement scripts of release 1.1's commit.
REGIONS_BAD   := $(abspath build/checks/regions_bad)
RELEASE_1_1   := 1bf1c81
check-regions-bad: $(BUILD)/synth.v $(BUILD)/macros.tcl
	rm -rf $(REGIONS_BAD)
	mkdir -p $(REGIONS_BAD)/tree/signoff $(REGIONS_BAD)/galangal_icp/logs
	git archive $(RELEASE_1_1) flow tools constraints | tar -x -C $(REGIONS_BAD)/tree
	cp $(BUILD)/synth.v $(BUILD)/macros.tcl $(REGIONS_BAD)/galangal_icp/
	printf 'set BUILD_DIR  %s\nset MACRO_LIST %s\nset NETLIST    %s\n' $(REGIONS_BAD)/galangal_icp \
	    $(REGIONS_BAD)/galangal_icp/macros.tcl $(REGIONS_BAD)/galangal_icp/synth.v > $(REGIONS_BAD)/build.tcl
	cd $(REGIONS_BAD)/tree && for stage in floorplan place; do \
	    FLOW_TRIAL=$(REGIONS_BAD)/build.tcl LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT) flow/$$stage.tcl \
	        > $(REGIONS_BAD)/galangal_icp/logs/$$stage.log 2>&1 || exit 1; done
	status=0; FLOW_TRIAL=$(REGIONS_BAD)/build.tcl CHECK_DB=$(REGIONS_BAD)/galangal_icp/place.odb \
	    $(LAYOUT) tests/check_regions.tcl > $(REGIONS_BAD)/check.log 2>&1 || status=$$?; \
	grep '^PASS\|^FAIL' $(REGIONS_BAD)/check.log; \
	test $$status -eq 1 && grep -q '^FAIL  lane_1 ' $(REGIONS_BAD)/check.log

# Region shares on the final layout, for make checks
check-regions:
	@test -s $(BUILD)/finish.odb || { echo "check-regions: no $(BUILD)/finish.odb"; exit 1; }
	@mkdir -p $(LOGS)
	CHECK_DB=$(BUILD)/finish.odb $(LAYOUT) tests/check_regions.tcl 2>&1 | tee $(LOGS)/check_regions_final.log

# Folders of the flow's grade configuration, one for each layout: the design
# file with clk at the period of the flow's SDC, and links to the layout's
# netlist, DEF and GDS. They need the sources alone, so the links may point
# at files not built yet.
GRADE_DIR    := build/$(FLOW_GRADE)
GRADE_PERIOD := $(shell awk '$$1 == "set" && $$2 == "clk_period" { print $$3 }' $(FLOW_SDC))

# $(call grade_folder,SOURCE DESIGN FILE,LAYOUT BUILD FOLDER)
define grade_folder
@mkdir -p $(@D)
python3 signoff/grade_design.py $(1) $(GRADE_PERIOD) --sdc $(FLOW_SDC) > $@.new
mv $@.new $@
for file in synth.v final.def final.gds; do ln -sfr $(2)/$$file $(@D)/$$file; done
endef

$(GRADE_DIR)/base/design.json: $(DESIGN_JSON) $(FLOW_SDC) signoff/grade_design.py
	$(call grade_folder,$(DESIGN_JSON),$(BUILD))
$(GRADE_DIR)/eco1/design.json: $(ECO1_SRC)/design.json $(FLOW_SDC) signoff/grade_design.py
	$(call grade_folder,$(ECO1_SRC)/design.json,$(ECO1_DIR))

.PHONY: grade-designs
grade-designs: $(GRADE_DIR)/base/design.json $(GRADE_DIR)/eco1/design.json

# Both layouts rebuilt to the GDS with their hand-off views: the base, then
# the ECO layout (ECO 1 and ECO 2) on it. Each layout is signed off whole at
# 128 MHz and at the flow's grade, except that the base is judged at the
# grade on timing and power only, before the ECOs are built, because they
# can no longer move or resize a cell. The project's own checks on both
# follow. Everything runs, except the ECO layout's runs and checks where it
# fails to build, and any failure fails the target. SIGNOFF_ARGS goes to every run, but for --release, which a run of
# some groups alone cannot take.
SIGNOFF_ARGS ?=
signoff: gds views grade-designs
	status=0; signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(FLOW_GRADE).toml -D layout=base --only timing,power \
	    --out build/signoff/$(FLOW_GRADE)-base $(filter-out --release,$(SIGNOFF_ARGS)) || status=1; \
	if $(MAKE) eco1-views; then \
	    signoff run signoff/$(DESIGN)_eco1.toml $(SIGNOFF_ARGS) || status=1; \
	    signoff run signoff/$(FLOW_GRADE).toml -D layout=eco1 $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) checks-eco1 || status=1; \
	else status=1; fi; \
	$(MAKE) checks || status=1; exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
