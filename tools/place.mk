# ============================================================================
# place.mk : floorplan, power grid, scan and placement runs
# ============================================================================

PNR_BUILD   ?= $(BUILD)
PNR_NETLIST ?= $(PNR_BUILD)/synth/netlist.v
THREADS     ?= 8

LAYOUT_CMD  := laypnr -no_init -no_splash -exit -threads $(THREADS)
LAYOUT_READ := openroad -no_init -no_splash -exit -threads $(THREADS)

FLOORPLAN_DIR := $(PNR_BUILD)/floorplan
PLACE_DIR     := $(PNR_BUILD)/place
PNR_REPORTS   := $(PNR_BUILD)/reports
# Without -keep_to_tracks an overfull die gets off-track capacity on met3 and
# met4 at global route, which hid 6,400 tracks of overflow on the plan's die.
ROUTE_OPTIONS := -keep_to_tracks

PNR_ENV        = ME_BUILD=$(abspath $(PNR_BUILD)) ME_NETLIST=$(abspath $(PNR_NETLIST)) \
                 ME_THREADS=$(THREADS) \
                 ME_ROUTE_OPTIONS='$(ROUTE_OPTIONS)'

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage depends on a stamp that lists the checksums of its inputs and
# its settings. The stamp is rewritten only when they change, so a stage
# reruns on new content and never on a new date alone.
define pnr_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo 'layout $(LAYOUT_CMD) route=$(ROUTE_OPTIONS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: pnr-force
pnr-force:

FLOORPLAN_INPUTS   = $(PNR_NETLIST) flow/floorplan.tcl flow/settings.tcl flow/pins.tcl
POWER_GRID_INPUTS  = $(FLOORPLAN_DIR)/1_floorplan.odb flow/power_grid.tcl flow/settings.tcl
SCAN_INPUTS        = $(FLOORPLAN_DIR)/2_power_grid.odb flow/scan_insert.tcl flow/settings.tcl
SPARES_INPUTS      = $(FLOORPLAN_DIR)/3_scan_insert.odb flow/spares.tcl flow/settings.tcl
PLACE_INPUTS       = $(FLOORPLAN_DIR)/3_spares.odb $(FLOORPLAN_DIR)/regions.tcl flow/place.tcl flow/scan_stitch.tcl \
                     flow/settings.tcl $(GRADE_SDCS)
REPAIR_INPUTS      = $(PLACE_DIR)/4_detail_place.odb flow/repair_place.tcl flow/settings.tcl \
                     $(GRADE_SDCS)
PLACE_REPORT_INPUTS = $(PLACE_DIR)/5_place.odb $(FLOORPLAN_DIR)/regions.tcl flow/report_place.tcl \
                     flow/settings.tcl $(GRADE_SDCS)

$(FLOORPLAN_DIR)/1_floorplan.sha256: $(PNR_NETLIST) pnr-force
	$(call pnr_stamp,$(FLOORPLAN_INPUTS))

$(FLOORPLAN_DIR)/2_power_grid.sha256: $(FLOORPLAN_DIR)/1_floorplan.odb pnr-force
	$(call pnr_stamp,$(POWER_GRID_INPUTS))

$(FLOORPLAN_DIR)/3_scan_insert.sha256: $(FLOORPLAN_DIR)/2_power_grid.odb pnr-force
	$(call pnr_stamp,$(SCAN_INPUTS))

$(FLOORPLAN_DIR)/3_spares.sha256: $(FLOORPLAN_DIR)/3_scan_insert.odb pnr-force
	$(call pnr_stamp,$(SPARES_INPUTS))

$(PLACE_DIR)/4_detail_place.sha256: $(FLOORPLAN_DIR)/3_spares.odb pnr-force
	$(call pnr_stamp,$(PLACE_INPUTS))

$(PLACE_DIR)/5_place.sha256: $(PLACE_DIR)/4_detail_place.odb pnr-force
	$(call pnr_stamp,$(REPAIR_INPUTS))

$(PNR_REPORTS)/place.sha256: $(PLACE_DIR)/5_place.odb pnr-force
	$(call pnr_stamp,$(PLACE_REPORT_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOORPLAN_DIR)/1_floorplan.odb: $(FLOORPLAN_DIR)/1_floorplan.sha256
	$(PNR_ENV) $(LAYOUT_CMD) -log $(@D)/1_floorplan.log flow/floorplan.tcl

$(FLOORPLAN_DIR)/regions.tcl: $(FLOORPLAN_DIR)/1_floorplan.odb

$(FLOORPLAN_DIR)/2_power_grid.odb: $(FLOORPLAN_DIR)/2_power_grid.sha256
	$(PNR_ENV) $(LAYOUT_CMD) -log $(@D)/2_power_grid.log flow/power_grid.tcl

$(FLOORPLAN_DIR)/3_scan_insert.odb: $(FLOORPLAN_DIR)/3_scan_insert.sha256
	$(PNR_ENV) $(LAYOUT_CMD) -log $(@D)/3_scan_insert.log flow/scan_insert.tcl

$(FLOORPLAN_DIR)/3_spares.odb: $(FLOORPLAN_DIR)/3_spares.sha256
	$(PNR_ENV) $(LAYOUT_CMD) -log $(@D)/3_spares.log flow/spares.tcl

$(PLACE_DIR)/4_detail_place.odb: $(PLACE_DIR)/4_detail_place.sha256
	$(PNR_ENV) $(LAYOUT_CMD) -log $(@D)/4_detail_place.log flow/place.tcl

$(PLACE_DIR)/5_place.odb: $(PLACE_DIR)/5_place.sha256
	$(PNR_ENV) $(LAYOUT_CMD) -log $(@D)/5_place.log flow/repair_place.tcl

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
$(PNR_REPORTS)/place.log: $(PNR_REPORTS)/place.sha256
	$(PNR_ENV) $(LAYOUT_CMD) -log $@ flow/report_place.tcl

$(PNR_REPORTS)/power_sources.toml: $(FLOORPLAN_DIR)/2_power_grid.odb flow/power_sources.tcl
	@mkdir -p $(@D)
	$(PNR_ENV) $(LAYOUT_CMD) -log $(PNR_REPORTS)/power_sources.log flow/power_sources.tcl

.PHONY: floorplan place place-report power-sources check-floorplan
floorplan: $(FLOORPLAN_DIR)/3_spares.odb
place: $(PLACE_DIR)/5_place.odb
place-report: $(PNR_REPORTS)/place.log
power-sources: $(PNR_REPORTS)/power_sources.toml

check-floorplan: $(PLACE_DIR)/5_place.odb
	$(PNR_ENV) $(LAYOUT_READ) flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
PICTURE ?= runs/innsbruck_me_place.png

.PHONY: picture
picture: $(PLACE_DIR)/5_place.odb
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/picture.py --def $(PLACE_DIR)/5_place.def \
	  --out $(PICTURE) --title "$(notdir $(abspath $(PNR_BUILD)))"
