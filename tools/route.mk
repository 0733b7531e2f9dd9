# ============================================================================
# route.mk : clock tree, routing, finishing and GDS runs
# ============================================================================

ROUTE_THREADS ?= 8
ROUTE_LAYOUT  := laypnr -no_init -no_splash -exit -threads $(ROUTE_THREADS)
ROUTE_ENV      = ME_BUILD=$(abspath $(PNR_BUILD)) ME_NETLIST=$(abspath $(PNR_NETLIST)) \
                 ME_THREADS=$(ROUTE_THREADS) ME_LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl)

CTS_DIR   := $(PNR_BUILD)/cts
ROUTE_DIR := $(PNR_BUILD)/route
FINAL_DIR := $(PNR_BUILD)/final

PLATFORM_SKY130 := $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS        := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
GDS_LEFS        := $(PLATFORM_SKY130)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_SKY130)/lef/sky130_fd_sc_hd_merged.lef \
                   $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
GDS_CELLS       := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# As in place.mk, a stage reruns when the checksums of its inputs or its
# command line change, never on a new date alone.
define route_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

ROUTE_COMMON  = tools/layout_hooks.tcl flow/settings.tcl flow/route_settings.tcl $(GRADE_SDCS)
CTS_INPUTS    = $(PLACE_DIR)/5_place.odb flow/cts.tcl flow/clock_trunk.tcl flow/clock_plan.tcl $(ROUTE_COMMON)
ROUTE_INPUTS  = $(CTS_DIR)/6_cts.odb flow/route.tcl $(ROUTE_COMMON)
FINAL_INPUTS  = $(ROUTE_DIR)/8_route.odb flow/finish.tcl flow/skew_report.tcl $(ROUTE_COMMON)
GDS_INPUTS    = $(FINAL_DIR)/final.def flow/gds.py $(PLATFORM_SKY130)/sky130hd.lyt $(GDS_LEFS) $(GDS_CELLS)

$(CTS_DIR)/6_cts.sha256: $(PLACE_DIR)/5_place.odb pnr-force
	$(call route_stamp,$(CTS_INPUTS),$(ROUTE_LAYOUT))

$(ROUTE_DIR)/8_route.sha256: $(CTS_DIR)/6_cts.odb pnr-force
	$(call route_stamp,$(ROUTE_INPUTS),$(ROUTE_LAYOUT))

$(FINAL_DIR)/final.sha256: $(ROUTE_DIR)/8_route.odb pnr-force
	$(call route_stamp,$(FINAL_INPUTS),$(ROUTE_LAYOUT))

$(FINAL_DIR)/final_gds.sha256: $(FINAL_DIR)/final.odb pnr-force
	$(call route_stamp,$(GDS_INPUTS),$(PYTHON_EXE))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(CTS_DIR)/6_cts.odb: $(CTS_DIR)/6_cts.sha256
	$(ROUTE_ENV) $(ROUTE_LAYOUT) -log $(@D)/6_cts.log flow/cts.tcl

$(ROUTE_DIR)/8_route.odb: $(ROUTE_DIR)/8_route.sha256
	$(ROUTE_ENV) $(ROUTE_LAYOUT) -log $(@D)/8_route.log flow/route.tcl

$(FINAL_DIR)/final.odb: $(FINAL_DIR)/final.sha256
	$(ROUTE_ENV) $(ROUTE_LAYOUT) -log $(@D)/final.log flow/finish.tcl

$(FINAL_DIR)/final.def $(FINAL_DIR)/final.v: $(FINAL_DIR)/final.odb

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final_gds.sha256
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DIR)/final.def --top $(TOP) \
	  --tech $(PLATFORM_SKY130)/sky130hd.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@

.PHONY: cts route final gds skew-report
cts:   $(CTS_DIR)/6_cts.odb
route: $(ROUTE_DIR)/8_route.odb
final: $(FINAL_DIR)/final.odb
gds:   $(FINAL_DIR)/final.gds

# Port register skew on the final layout. SKEW_LIMIT_PCT replaces both
# limits for a trial.
skew-report: $(FINAL_DIR)/final.odb
	$(ROUTE_ENV) $(if $(SKEW_LIMIT_PCT),ME_SKEW_LIMIT_PCT=$(SKEW_LIMIT_PCT)) \
	  $(ROUTE_LAYOUT) -log $(FINAL_DIR)/skew_report.log flow/skew_report.tcl

# Port register skew as a check of a finished layout of any revision:
# SKEW_BUILD names its folder (build/innsbruck_me, build/innsbruck_me_eco,
# build/innsbruck_me_metal or build/innsbruck_me_eco_metal). The check reads
# what stands there and builds nothing. It fails with a FAIL: line on a
# scene and clock over the limit, on a macro clock pin further from the
# register mean than the macro limit, on a scene, clock or port set that it
# cannot judge, and when the report does not finish.
SKEW_BUILD ?= $(PNR_BUILD)
SKEW_LOG   ?= $(SKEW_BUILD)/final/skew_check.log
SKEW_ENV    = ME_BUILD=$(abspath $(SKEW_BUILD)) ME_THREADS=$(ROUTE_THREADS) \
              ME_LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) \
              $(if $(SKEW_LIMIT_PCT),ME_SKEW_LIMIT_PCT=$(SKEW_LIMIT_PCT))

.PHONY: skew-check skew-check-bad
skew-check:
	@mkdir -p $(dir $(SKEW_LOG))
	@if [ ! -f $(SKEW_BUILD)/final/final.odb ]; then \
	  echo "FAIL: no finished layout in $(SKEW_BUILD)/final"; exit 1; \
	fi
	@$(SKEW_ENV) $(ROUTE_LAYOUT) flow/skew_report.tcl > $(SKEW_LOG) 2>&1; status=$$?; \
	sed -n '/^scene  *clock  *period/,/^$$/p; /^Port registers by class/,/^$$/p; /^Macro clock pins/,/^$$/p' $(SKEW_LOG) \
	  | grep -v '^\[\|^$$'; \
	grep -E '^(FAIL|Port register skew)' $(SKEW_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^Port register skew: within the limits' $(SKEW_LOG); then \
	  grep -q '^FAIL' $(SKEW_LOG) || echo "FAIL: the skew report of $(SKEW_BUILD) did not finish, log in $(SKEW_LOG)"; \
	  exit 1; \
	fi; \
	echo "skew-check: PASS on $(SKEW_BUILD)"

# The same layout against a limit below its figure must fail with a FAIL:
# line on an over-limit scene
SKEW_BAD_LIMIT_PCT ?= 0.5
SKEW_BAD_LOG        = $(SKEW_BUILD)/check/skew_check_bad.log

skew-check-bad:
	@mkdir -p $(dir $(SKEW_BAD_LOG))
	@if $(MAKE) --no-print-directory skew-check SKEW_BUILD=$(SKEW_BUILD) SKEW_LIMIT_PCT=$(SKEW_BAD_LIMIT_PCT) \
	    SKEW_LOG=$(SKEW_BAD_LOG) > $(SKEW_BAD_LOG).out 2>&1; then \
	  cat $(SKEW_BAD_LOG).out; echo "skew-check-bad: FAIL, the check passed at a limit of $(SKEW_BAD_LIMIT_PCT)%"; exit 1; \
	elif ! grep -q '^FAIL: .* over the limit of $(SKEW_BAD_LIMIT_PCT)' $(SKEW_BAD_LOG).out; then \
	  cat $(SKEW_BAD_LOG).out; echo "skew-check-bad: FAIL, the check failed without an over-limit line"; exit 1; \
	fi; \
	grep '^FAIL' $(SKEW_BAD_LOG).out; \
	echo "skew-check-bad: PASS, the check failed at a limit of $(SKEW_BAD_LIMIT_PCT)% as it must"

# Picture of the finished layout for the README
PICTURE_FINAL ?= runs/innsbruck_me_final.png
PICTURE_TITLE ?= final

.PHONY: picture-final
picture-final: $(FINAL_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/picture.py --def $(FINAL_DIR)/final.def \
	  --out $(PICTURE_FINAL) --title "$(PICTURE_TITLE)"

# Cell area by insertion kind at each saved stage
GROWTH_STAGES := floorplan/1_floorplan floorplan/3_scan_insert floorplan/3_spares place/4_global_stitched place/4_detail_place \
                 place/5_place cts/6_cts route/8_route final/final

.PHONY: growth-report
growth-report: $(FINAL_DIR)/final.odb flow/report_growth.tcl
	@for stage in $(GROWTH_STAGES); do \
	  ME_BUILD=$(abspath $(PNR_BUILD)) ME_STAGE=$$stage laypnr -no_init -no_splash -exit -threads 1 \
	    flow/report_growth.tcl 2>&1 | grep '^GROWTH' || exit 1; \
	done | tee $(PNR_REPORTS)/growth.txt

# Flops behind the macro selects and the enables of the macro clock gates,
# none of them reset straight from rst_n. A copy of the DEF with one such
# flop's reset moved onto the rst_n net must fail, on that flop alone. Where
# none has a reset pin, the copy gives one its twin with a clear on rst_n.
SELECT_CHECK_DEF ?= $(FINAL_DIR)/final.def
SELECT_CHECK_DIR ?= $(PNR_BUILD)/check
SELECT_BAD_DEF    = $(SELECT_CHECK_DIR)/bad_select_reset.def

.PHONY: check-select-reset check-select-reset-bad
check-select-reset: $(SELECT_CHECK_DEF)
	$(PNR_ENV) ME_CHECK_DEF=$(abspath $<) $(LAYOUT_READ) flow/check_select_reset.tcl

check-select-reset-bad: $(SELECT_CHECK_DEF)
	@mkdir -p $(SELECT_CHECK_DIR)
	@$(PNR_ENV) ME_CHECK_DEF=$(abspath $<) ME_SELECT_REPORT=$(abspath $(SELECT_CHECK_DIR)/select_flops.txt) \
	  $(LAYOUT_READ) flow/check_select_reset.tcl > $(SELECT_CHECK_DIR)/select_flops.log 2>&1 \
	  || { tail -n 20 $(SELECT_CHECK_DIR)/select_flops.log; echo "check-select-reset-bad: the layout itself fails"; exit 1; }
	@python3 tests/reset/reset_from_pin.py --def $< --flops $(SELECT_CHECK_DIR)/select_flops.txt --port rst_n \
	  --out $(SELECT_BAD_DEF)
	@if $(PNR_ENV) ME_CHECK_DEF=$(abspath $(SELECT_BAD_DEF)) ME_SELECT_REPORT=$(abspath $(SELECT_BAD_DEF)).txt \
	    $(LAYOUT_READ) flow/check_select_reset.tcl > $(SELECT_BAD_DEF).log 2>&1; then \
	  echo "check-select-reset-bad: FAIL, the check passed $(SELECT_BAD_DEF)"; exit 1; \
	elif [ "$$(grep -c '^FAIL: .* is on rst_n, the net of the rst_n pin' $(SELECT_BAD_DEF).log)" != 1 ] || \
	     [ "$$(grep -c '^FAIL' $(SELECT_BAD_DEF).log)" != 1 ]; then \
	  cat $(SELECT_BAD_DEF).log; echo "check-select-reset-bad: FAIL, the check did not fail on the moved flop alone"; exit 1; \
	fi; \
	grep -E '^(FAIL|Select fan-in)' $(SELECT_BAD_DEF).log; \
	echo "check-select-reset-bad: PASS, the check failed on $(SELECT_BAD_DEF) as it must"

# Gated macro clocks against the register mean, and the worst paths into and
# out of the macros and into the gate enables
.PHONY: clock-budget
clock-budget: $(FINAL_DIR)/final.odb
	$(ROUTE_ENV) $(ROUTE_LAYOUT) -log $(FINAL_DIR)/clock_budget.log flow/clock_budget.tcl

# Worst slack and failing endpoints by path class of one stage, setup at ss
# and hold at ff in sessions of their own side by side. CLASS_ODB names the
# stage (the clock stage by default, on wires estimated from placement, or
# from global routes with CLASS_WIRES=global_routing); the tables go to
# CLASS_DIR.
CLASS_ODB   ?= $(CTS_DIR)/6_cts.odb
CLASS_DIR   ?= $(PNR_REPORTS)
CLASS_WIRES ?=
CLASS_ENV    = ME_BUILD=$(abspath $(PNR_BUILD)) ME_THREADS=4 ME_LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) \
               ME_CLASS_ODB=$(abspath $(CLASS_ODB)) $(if $(CLASS_WIRES),ME_CLASS_WIRES=$(CLASS_WIRES))
CLASS_LAYOUT = laypnr -no_init -no_splash -exit -threads 4

.PHONY: classes
classes:
	@mkdir -p $(CLASS_DIR)
	@test -f $(CLASS_ODB) || { echo "FAIL: no stage at $(CLASS_ODB)"; exit 1; }
	@for corner in slow fast; do \
	  $(CLASS_ENV) ME_CLASS_CORNER=$$corner ME_CLASS_OUT=$(abspath $(CLASS_DIR))/classes_$$corner.txt \
	    $(CLASS_LAYOUT) flow/timing_classes.tcl > $(CLASS_DIR)/classes_$$corner.log 2>&1 & \
	done; wait; status=0; \
	for corner in slow fast; do \
	  if grep -q '^Failing endpoints' $(CLASS_DIR)/classes_$$corner.txt 2>/dev/null; then \
	    cat $(CLASS_DIR)/classes_$$corner.txt; \
	  else \
	    tail -n 20 $(CLASS_DIR)/classes_$$corner.log; \
	    echo "FAIL: the class table at $$corner did not finish, log in $(CLASS_DIR)/classes_$$corner.log"; status=1; \
	  fi; \
	done; exit $$status
