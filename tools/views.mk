# ============================================================================
# views.mk : hand-off views of a finished layout
# ============================================================================

# make views REV=eco PNR_BUILD=build/innsbruck_me_eco packages another layout
REV           ?= base
HANDOFF_DIR   := build/handoff/$(REV)
HANDOFF_WORK  := $(HANDOFF_DIR)/work
VIEWS_THREADS ?= 4

VIEWS_LAYOUT := laypnr -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_READ   := openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA    := sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_ENV     = ME_BUILD=$(abspath $(PNR_BUILD)) ME_HANDOFF=$(abspath $(HANDOFF_DIR)) \
                ME_THREADS=$(VIEWS_THREADS)

VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
VIEW_MODES   := func shift
VIEW_NAME    := $(HANDOFF_DIR)/$(TOP)

VIEW_LEF      := $(VIEW_NAME).lef
VIEW_NETLISTS := $(VIEW_NAME).v $(VIEW_NAME)_pg.v
VIEW_SPEFS    := $(VIEW_CORNERS:%=$(VIEW_NAME)_%.spef)
VIEW_LIBS     := $(VIEW_CORNERS:%=$(VIEW_NAME)_%.lib)
VIEW_SDCS     := $(VIEW_MODES:%=$(VIEW_NAME)_%.sdc)
VIEW_FILES    := $(VIEW_NAME).gds $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

# ----------------------------------------------------------------------------
# Content stamp
# ----------------------------------------------------------------------------
# The views are taken from the finished layout as it stands. Its files are
# read through the stamp and are no prerequisites, so packaging never starts
# a layout run. A missing file stops it instead.
VIEW_LAYOUT_FILES = $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds \
                    $(FINAL_DIR)/final_slow.spef $(FINAL_DIR)/final_fast.spef
VIEW_INPUTS       = $(VIEW_LAYOUT_FILES) flow/write_views.tcl flow/integration_figures.tcl \
                    flow/settings.tcl flow/route_settings.tcl tools/views.mk \
                    $(GRADE_SDCS) \
                    $(VIEW_CORNERS:%=$(CELL_DIR)/lib/sky130_fd_sc_hd__%.lib) \
                    $(SRAMS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib) $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)

$(HANDOFF_WORK)/inputs.sha256: FORCE
	@for file in $(VIEW_LAYOUT_FILES); do \
	  test -f $$file || { echo "$$file is missing: the layout in $(PNR_BUILD) is not finished"; exit 1; }; \
	done
	$(call write_stamp,$(VIEW_INPUTS),$(VIEWS_LAYOUT) $(VIEWS_READ) $(VIEWS_STA))

# Constraints without set_driving_cell for the timing models
VIEW_SDC_COPIES := $(addprefix $(HANDOFF_WORK)/,func.sdc common.tcl $(if $(GRADE),func$(GRADE_SUFFIX).sdc))

$(VIEW_SDC_COPIES): $(HANDOFF_WORK)/%: constraints/% $(HANDOFF_WORK)/inputs.sha256
	sed '/set_driving_cell/d' constraints/$* > $@

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
$(VIEW_NAME).gds: $(HANDOFF_WORK)/inputs.sha256
	cp $(FINAL_DIR)/final.gds $@

$(VIEW_NAME)_ss_100C_1v60.spef: $(HANDOFF_WORK)/inputs.sha256
	cp $(FINAL_DIR)/final_slow.spef $@

$(VIEW_NAME)_ff_n40C_1v95.spef: $(HANDOFF_WORK)/inputs.sha256
	cp $(FINAL_DIR)/final_fast.spef $@

$(VIEW_LEF): $(HANDOFF_WORK)/inputs.sha256
	$(VIEWS_ENV) ME_VIEW=layout $(VIEWS_LAYOUT) -log $(HANDOFF_WORK)/layout.log flow/write_views.tcl

$(VIEW_NETLISTS) $(VIEW_NAME)_tt_025C_1v80.spef: $(VIEW_LEF)

# One session a corner
$(VIEW_LIBS): $(VIEW_NAME)_%.lib: $(VIEW_NAME)_%.spef $(VIEW_SDC_COPIES)
	$(VIEWS_ENV) ME_VIEW=model ME_CORNER=$* $(VIEWS_LAYOUT) -log $(HANDOFF_WORK)/model_$*.log flow/write_views.tcl

$(VIEW_SDCS): $(VIEW_NAME)_%.sdc: $(VIEW_NAME)_ss_100C_1v60.spef
	$(VIEWS_ENV) ME_VIEW=constraints ME_MODE=$* $(VIEWS_LAYOUT) -log $(HANDOFF_WORK)/constraints_$*.log flow/write_views.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each timing model in OpenSTA against flat timing, and the netlist with
# each extraction and each mode's constraints
VIEW_MODEL_CHECKS  := $(VIEW_CORNERS:%=$(HANDOFF_WORK)/check_model_%.txt)
VIEW_TIMING_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_MODES:%=$(HANDOFF_WORK)/check_timing_$(corner)_%.txt))

$(VIEW_MODEL_CHECKS): $(HANDOFF_WORK)/check_model_%.txt: $(VIEW_NAME)_%.lib
	@$(VIEWS_ENV) ME_VIEW=check_model ME_CORNER=$* $(VIEWS_STA) flow/write_views.tcl \
	  > $(HANDOFF_WORK)/check_model_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/check_model_$*.log; exit 1; }

define timing_check
$(HANDOFF_WORK)/check_timing_$(1)_$(2).txt: $(VIEW_NETLISTS) $(VIEW_NAME)_$(1).spef $(VIEW_NAME)_$(2).sdc
	@$$(VIEWS_ENV) ME_VIEW=check_timing ME_CORNER=$(1) ME_MODE=$(2) $$(VIEWS_STA) flow/write_views.tcl \
	  > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call timing_check,$(corner),$(mode)))))

# Abstract, netlists and GDS against the layout, and the summary
$(HANDOFF_DIR)/check.txt: $(VIEW_FILES) $(VIEW_MODEL_CHECKS) $(VIEW_TIMING_CHECKS)
	$(VIEWS_ENV) ME_VIEW=check $(VIEWS_READ) -log $(HANDOFF_WORK)/check.log flow/write_views.tcl

.PHONY: views
views: $(HANDOFF_DIR)/check.txt
	@cat $<

# ----------------------------------------------------------------------------
# Figures of the integration notes
# ----------------------------------------------------------------------------
VIEW_FIGURE_CORNERS := ss_100C_1v60 ff_n40C_1v95

$(HANDOFF_WORK)/clocks_%.txt: $(VIEW_NAME)_%.spef $(VIEW_SDC_COPIES)
	$(VIEWS_ENV) ME_SDC=$(abspath $(HANDOFF_WORK)/func$(GRADE_SUFFIX).sdc) ME_CORNER=$* \
	  $(VIEWS_READ) -log $(HANDOFF_WORK)/clocks_$*.log flow/integration_figures.tcl

$(HANDOFF_DIR)/figures.rst: $(VIEW_FIGURE_CORNERS:%=$(HANDOFF_WORK)/clocks_%.txt)
	$(VIEWS_ENV) $(VIEWS_READ) -log $(HANDOFF_WORK)/figures.log flow/integration_figures.tcl

.PHONY: views-figures
views-figures: $(HANDOFF_DIR)/figures.rst
	@cat $<
