# ==============================================================================
#  views.mk                          Hand-off views and their check
# ==============================================================================

# The views are written from the finished database and GDS as they stand, so
# that no flow stage starts here: run the flow to the GDS first.

VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow typ fast
# One SDC for each mode, and the functional mode at each speed grade
# (galangal_icp_func.sdc at 128 MHz, galangal_icp_func_140.sdc at 140 MHz)
VIEW_MODES   := func func_140 shift
RUN_VIEWS     = BUILD_DIR=$(BUILD) $(LAYOUT) flow/views.tcl

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

.PHONY: views check-views

views: $(VIEW_FILES)

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------
$(BUILD)/views.sha: FORCE
	$(call stamp,views,$(BUILD)/finish.odb $(BUILD)/final.gds $(BUILD)/macros.tcl flow/views.tcl flow/settings.tcl $(SDC))

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------
$(VIEWS)/$(DESIGN).gds: $(BUILD)/views.sha
	@mkdir -p $(VIEWS)
	ln -f $(BUILD)/final.gds $@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) &: $(BUILD)/views.sha
	VIEW_STEP=parasitics $(RUN_VIEWS) 2>&1 | tee $(LOGS)/views_parasitics.log
	@for corner in $(VIEW_CORNERS); do test -s $(VIEWS)/$(DESIGN)_$$corner.spef || exit 1; done

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef
	VIEW_STEP=model VIEW_CORNER=$* $(RUN_VIEWS) 2>&1 | tee $(LOGS)/views_model_$*.log
	@test -s $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(BUILD)/views.sha
	VIEW_STEP=abstract $(RUN_VIEWS) 2>&1 | tee $(LOGS)/views_abstract.log
	@test -s $(VIEWS)/$(DESIGN).lef && test -s $(VIEWS)/$(DESIGN).v

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_slow.spef
	VIEW_STEP=constraints VIEW_MODE=$* $(RUN_VIEWS) 2>&1 | tee $(LOGS)/views_sdc_$*.log
	@test -s $@

# ------------------------------------------------------------------------------
#  Check of the views
# ------------------------------------------------------------------------------
# The timing of the routed layout is taken afresh at each corner, from an
# extraction of its own, and compared with the models, SPEF, LEF and DEF.
VIEW_CHECKS     := $(BUILD)/views_check
VIEW_CELL_LEFS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                   $(foreach name,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(name).lef)
VIEW_DEF        ?= $(BUILD)/final.def
CHECK_VIEW_ARGS ?=

check-views:
	@mkdir -p $(VIEW_CHECKS)
	status=0; for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(BUILD) CHECK_CORNER=$$corner CHECK_DIR=$(VIEW_CHECKS) $(LAYOUT) tests/views/port_timing.tcl \
	        > $(VIEW_CHECKS)/port_timing_$$corner.log 2>&1 || status=1; \
	done; \
	python3 tests/views/check_views.py --views $(VIEWS) --design $(DESIGN) --checks $(VIEW_CHECKS) \
	    --def $(VIEW_DEF) $(addprefix --cell-lef ,$(VIEW_CELL_LEFS)) --corners $(VIEW_CORNERS) \
	    --timing-status $$status $(CHECK_VIEW_ARGS) 2>&1 | tee $(VIEW_CHECKS)/check_views.log
