# ============================================================================
# place.mk : floorplan, power grid, scan and placement runs
# ============================================================================

PNR_BUILD   ?= build/innsbruck_me
PNR_NETLIST ?= $(PNR_BUILD)/synth/netlist.v
LAYOUT      ?= laypnr -no_init -no_splash -exit -threads 4
LAYOUT_READ ?= openroad -no_init -no_splash -exit -threads 4

FLOORPLAN_DIR := $(PNR_BUILD)/floorplan
PLACE_DIR     := $(PNR_BUILD)/place
PNR_REPORTS   := $(PNR_BUILD)/reports
PNR_ENV        = ME_BUILD=$(abspath $(PNR_BUILD)) ME_NETLIST=$(abspath $(PNR_NETLIST))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOORPLAN_DIR)/1_floorplan.odb: $(PNR_NETLIST) flow/floorplan.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(PNR_ENV) $(LAYOUT) -log $(@D)/1_floorplan.log flow/floorplan.tcl

$(FLOORPLAN_DIR)/2_power_grid.odb: $(FLOORPLAN_DIR)/1_floorplan.odb flow/power_grid.tcl
	$(PNR_ENV) $(LAYOUT) -log $(@D)/2_power_grid.log flow/power_grid.tcl

$(FLOORPLAN_DIR)/3_scan_insert.odb: $(FLOORPLAN_DIR)/2_power_grid.odb flow/scan_insert.tcl
	$(PNR_ENV) $(LAYOUT) -log $(@D)/3_scan_insert.log flow/scan_insert.tcl

$(PLACE_DIR)/5_place.odb: $(FLOORPLAN_DIR)/3_scan_insert.odb flow/place.tcl flow/scan_stitch.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(PNR_ENV) $(LAYOUT) -log $(@D)/5_place.log flow/place.tcl

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------
$(PNR_REPORTS)/place.log: $(PLACE_DIR)/5_place.odb flow/report_place.tcl
	@mkdir -p $(@D)
	$(PNR_ENV) $(LAYOUT) -log $@ flow/report_place.tcl

$(PNR_REPORTS)/power_sources.toml: $(FLOORPLAN_DIR)/2_power_grid.odb flow/power_sources.tcl
	@mkdir -p $(@D)
	$(PNR_ENV) $(LAYOUT) -log $(PNR_REPORTS)/power_sources.log flow/power_sources.tcl

.PHONY: floorplan place place-report power-sources check-floorplan
floorplan: $(FLOORPLAN_DIR)/3_scan_insert.odb
place: $(PLACE_DIR)/5_place.odb
place-report: $(PNR_REPORTS)/place.log
power-sources: $(PNR_REPORTS)/power_sources.toml

check-floorplan: $(PLACE_DIR)/5_place.odb
	$(PNR_ENV) $(LAYOUT_READ) flow/check_floorplan.tcl
