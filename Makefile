# ============================================================================
# Makefile : build and check targets of Innsbruck-ME
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

DESIGN  := innsbruck_me

# Speed grade: empty for 83.3 MHz (12.0 ns), or 100 for the 100 MHz grade
# (10.0 ns), which builds the same flow into its own folders with its own
# constraints (constraints/func-100.sdc), design description and sign-off
# configuration. Every layout session reads the grade from ME_GRADE.
GRADE        ?=
GRADE_SUFFIX := $(if $(GRADE),-$(GRADE))
GRADE_TAG    := $(if $(GRADE),_$(GRADE))
export ME_GRADE := $(GRADE)

BUILD   := build/$(DESIGN)$(GRADE_TAG)
SIGNOFF := signoff run signoff/$(DESIGN)$(GRADE_SUFFIX).toml

# Constraints of the grade: its own files read the shared ones
GRADE_SDCS := constraints/func.sdc constraints/shift.sdc constraints/common.tcl \
              $(if $(GRADE),constraints/func$(GRADE_SUFFIX).sdc constraints/shift$(GRADE_SUFFIX).sdc)

PDK_ROOT ?= /opt/pdk
THREADS  ?= 8

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------
# Top and sources are read from design.json, in its order
design_key = $(shell python3 -c 'import json; value = json.load(open("design.json"))["$(1)"]; print(value if isinstance(value, str) else " ".join(value))')

TOP := $(call design_key,top)
RTL ?= $(call design_key,files)

# The 100 MHz grade's design descriptions are written from the 83.3 MHz
# ones by flow/grade_design.py and committed; this check rebuilds them
.PHONY: grade-designs grade-designs-check
grade-designs:
	python3 flow/grade_design.py --source design.json --out design-100.json --period 10.0
	python3 flow/grade_design.py --source eco/design.json --out eco/design-100.json --period 10.0 \
	  --build-from build/innsbruck_me_eco/ --build-to build/innsbruck_me_100_eco/

grade-designs-check: grade-designs
	git diff --exit-code -- design-100.json eco/design-100.json

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS    := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

SLOW_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_DIR)/lef/sky130_fd_sc_hd.lef

# Run-time copies of the SRAM views with the 0.04 ns slew limit on the
# address and mask pins, which no cell can meet, raised to 0.75 ns.
VIEWS     := $(BUILD)/views
SRAM_LIBS := $(SRAMS:%=$(VIEWS)/%_TT_1p8V_25C.lib)

$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.75 ;/' $< > $@

.PHONY: sram-views
sram-views: $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp lists the checksums of a stage's inputs and the stage's settings.
# It is rewritten only when they change, so a fresh checkout, whose files
# are all new, redoes no stage whose inputs are the same.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR  := $(BUILD)/synth
SYNTH_SDC  := constraints/func$(GRADE_SUFFIX).sdc
SYNTH_LIBS  = $(SLOW_LIB) $(SRAM_LIBS)
SYNTH_LEFS  = $(TECH_LEF) $(CELL_LEF)

SYNTH_INPUTS = design.json $(RTL) $(GRADE_SDCS) \
               tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_LEFS)

include tools/tools.mk

$(SYNTH_DIR)/inputs.sha256: $(SRAM_LIBS) FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_OPTIONS))

$(SYNTH_DIR)/netlist.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -v '^#' $(SYNTH_DIR)/results.txt

.PHONY: synth
synth: $(SYNTH_DIR)/netlist.v

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Early checks of the constraints on a netlist or a placed DEF
EARLY ?= $(SYNTH_DIR)/netlist.v

.PHONY: early
early: $(EARLY)
	$(SIGNOFF) --early $(EARLY) --out build/signoff/early$(GRADE_SUFFIX)

# Early checks of the levels built on a base's layout, on their synthesized
# netlists: the change order in either grade and both STATUS fixes at
# 83.3 MHz. The synthesis targets come from eco/eco.mk and eco/metal.mk.
.PHONY: early-eco early-metal early-eco-metal
early-eco: eco-synth
	signoff run signoff/$(DESIGN)$(GRADE_SUFFIX)-eco.toml --early $(ECO_BUILD)/synth/netlist.v \
	  --out build/signoff/early$(GRADE_SUFFIX)-eco

early-metal: metal-synth
	signoff run signoff/$(DESIGN)-metal.toml --early $(METAL_BUILD)/synth/netlist.v \
	  --out build/signoff/early-metal

early-eco-metal: eco-metal-synth
	signoff run signoff/$(DESIGN)-eco-metal.toml --early $(ECO_METAL_BUILD)/synth/netlist.v \
	  --out build/signoff/early-eco-metal

# ----------------------------------------------------------------------------
# Program images and tests
# ----------------------------------------------------------------------------
include sw/rules.mk

# Committed images must equal the ones built from their sources
.PHONY: sw-check
sw-check:
	$(MAKE) -B sw
	git diff --exit-code -- $(SW_HEX)

# Edit lists of metal-only changes on small netlists, five of which must stop
.PHONY: metal-cases
metal-cases:
	python3 tests/metal/run_cases.py --liberty $(SLOW_LIB) --out build/metal-cases

.PHONY: test
test: $(SW_HEX)
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
include tools/place.mk
include tools/spares.mk
include tools/route.mk
include tools/clock_check.mk
include tools/views.mk

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
include tools/equiv.mk

# ----------------------------------------------------------------------------
# Own simulations: scan shift and reset from unknown state
# ----------------------------------------------------------------------------
include tools/sim.mk
include eco/eco.mk
include eco/metal.mk
include tools/status.mk
include tools/power_tests.mk
include tools/held_mutants.mk
include tools/reset_tests.mk
include tools/eco.mk
include tools/metal.mk
include tools/reset_check.mk
include tools/rclk_walk.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both revisions: every stage to GDS, the sign-off command and the project's
# own checks, the base first and then the change order on its routed
# database. Each step runs even when an earlier one fails, and the target
# fails if any did.
SIGNOFF_OUT ?= build/signoff/innsbruck_me$(GRADE_SUFFIX)

# The committed feed points follow the power grid of the current die
.PHONY: power-sources-update
power-sources-update: $(PNR_REPORTS)/power_sources.toml
	@cmp -s $< signoff/innsbruck_me.power.toml || \
	  { cp $< signoff/innsbruck_me.power.toml; echo "signoff/innsbruck_me.power.toml updated from the power grid"; }

# Workload power of a finished layout by part. POWER_BEFORE and its netlist
# name a run before a change, to print both side by side.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(BUILD)/final/final.v
POWER_OUT     ?= build/power-report/$(notdir $(POWER_SIGNOFF)).txt

.PHONY: power-report
power-report:
	python3 flow/power_breakdown.py $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --out $(POWER_OUT) \
	  --limits signoff/innsbruck_me$(GRADE_SUFFIX).limits.toml \
	  $(if $(POWER_BEFORE),--compare $(POWER_BEFORE) --compare-netlist $(POWER_BEFORE_NETLIST))

.PHONY: signoff signoff-base
signoff-base: gds equiv power-sources-update
	@status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-floorplan ME_CHECK_DEF=$(abspath $(FINAL_DIR)/final.def) || status=1; \
	$(MAKE) check-floorplan-bad || status=1; \
	$(MAKE) check-floorplan-gated-bad || status=1; \
	$(MAKE) check-floorplan-trunk-bad || status=1; \
	$(MAKE) pin-check || status=1; \
	$(MAKE) pin-check-bad || status=1; \
	$(MAKE) check-select-reset || status=1; \
	$(MAKE) check-select-reset-bad || status=1; \
	$(MAKE) check-reset-timing || status=1; \
	$(MAKE) check-reset-timing-bad || status=1; \
	$(MAKE) skew-check SKEW_BUILD=$(PNR_BUILD) || status=1; \
	$(MAKE) skew-check-bad SKEW_BUILD=$(PNR_BUILD) || status=1; \
	$(MAKE) check-clock-tree CLOCK_BUILD=$(PNR_BUILD) || status=1; \
	$(MAKE) check-clock-tree-bad CLOCK_BUILD=$(PNR_BUILD) || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) scan-shift-bad || status=1; \
	$(MAKE) scan-shift-exit-bad || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) power-intent pr-tests || status=1; \
	$(MAKE) -j8 reset-tests || status=1; \
	$(MAKE) -j8 reset-mutants || status=1; \
	$(MAKE) power-intent-bad || status=1; \
	$(MAKE) power-mutants || status=1; \
	$(MAKE) power-report || status=1; \
	$(if $(GRADE),,$(MAKE) gate-trial-slack || status=1;) \
	exit $$status

# Signal pins of a finished layout against flow/pins.tcl, the pins of the
# released 83.3 MHz base, from which both grades place their own so that
# they fit one slot. A copy with one pin moved must fail, on that pin alone.
# pin-table writes the table from the 83.3 MHz base's layout.
PIN_DEF     ?= $(FINAL_DIR)/final.def
PIN_BAD_PIN ?= clk
PIN_BAD_DEF  = $(PNR_BUILD)/check/bad_pin.def

.PHONY: pin-table pin-check pin-check-bad
pin-table:
	python3 flow/pin_table.py --def build/innsbruck_me/final/final.def --write flow/pins.tcl

pin-check:
	@python3 flow/pin_table.py --def $(PIN_DEF) --check flow/pins.tcl | tail -n 20; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then echo "pin-check: FAIL on $(PIN_DEF)"; exit 1; fi; \
	echo "pin-check: PASS on $(PIN_DEF)"

pin-check-bad:
	@mkdir -p $(dir $(PIN_BAD_DEF))
	@python3 tests/pins/move_pin.py --def $(PIN_DEF) --pin $(PIN_BAD_PIN) --shift 1.36 --out $(PIN_BAD_DEF)
	@if python3 flow/pin_table.py --def $(PIN_BAD_DEF) --check flow/pins.tcl > $(PIN_BAD_DEF).out 2>&1; then \
	  echo "pin-check-bad: FAIL, the check passed $(PIN_BAD_DEF)"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(PIN_BAD_DEF).out)" != 1 ] || ! grep -qF 'FAIL: pin $(PIN_BAD_PIN) at' $(PIN_BAD_DEF).out; then \
	  cat $(PIN_BAD_DEF).out; echo "pin-check-bad: FAIL, the check did not fail on the moved $(PIN_BAD_PIN) alone"; exit 1; \
	fi; \
	grep '^FAIL' $(PIN_BAD_DEF).out; \
	echo "pin-check-bad: PASS, the check failed on $(PIN_BAD_DEF) as it must"

# The STATUS fix on each revision: the fixed revision's layout, its
# sign-off configuration and the own checks of a metal-only change
define metal_signoff
.PHONY: $(1)-signoff
$(1)-signoff: $$($(2)_OUT)/final/final.gds $(1)-equiv
	@status=0; \
	signoff run signoff/innsbruck_me-$(1).toml -D build=$$($(2)_OUT) -D base=$$($(2)_BASE) \
	  --out build/signoff/innsbruck_me-$(1) $$(METAL_SIGNOFF_FLAGS) || status=1; \
	$$(MAKE) --no-print-directory $(1)-check || status=1; \
	$$(MAKE) --no-print-directory $(1)-check-bad || status=1; \
	$$(MAKE) --no-print-directory $(1)-scan-shift || status=1; \
	$$(MAKE) --no-print-directory $(1)-reset-x || status=1; \
	$$(MAKE) --no-print-directory check-select-reset SELECT_CHECK_DEF=$$($(2)_OUT)/final/final.def || status=1; \
	$$(MAKE) --no-print-directory check-reset-timing RESET_CHECK_DIR=$$($(2)_OUT)/final || status=1; \
	$$(MAKE) --no-print-directory skew-check SKEW_BUILD=$$($(2)_OUT) || status=1; \
	$$(MAKE) --no-print-directory check-clock-tree CLOCK_BUILD=$$($(2)_OUT) || status=1; \
	$$(MAKE) --no-print-directory power-report POWER_SIGNOFF=build/signoff/innsbruck_me-$(1) \
	  POWER_NETLIST=$$($(2)_OUT)/final/final.v || status=1; \
	$$(MAKE) --no-print-directory $(1)-record > $$($(2)_OUT)/final/record.txt || status=1; \
	exit $$$$status
endef
$(eval $(call metal_signoff,metal,METAL))
$(eval $(call metal_signoff,eco-metal,ECO_METAL))

# The 83.3 MHz grade: the base first, then the change order and the base's
# fix side by side, then the change order's fix. SIGNOFF_CORES shares the
# cores between the runs that go side by side.
SIGNOFF_CORES ?= 7

.PHONY: signoff-83 signoff-100
signoff-83:
	@status=0; \
	$(MAKE) signoff-base GRADE= SIGNOFF_FLAGS='$(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)' || status=1; \
	$(MAKE) -k -j2 eco-signoff metal-signoff GRADE= \
	  ECO_SIGNOFF_FLAGS='$(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)' \
	  METAL_SIGNOFF_FLAGS='$(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)' || status=1; \
	$(MAKE) eco-metal-signoff GRADE= METAL_SIGNOFF_FLAGS='$(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)' || status=1; \
	exit $$status

# The 100 MHz grade: its base, then its change order, and the bench of both
# with rclk walking through the phases of clk. It has no STATUS fix.
signoff-100:
	@status=0; \
	$(MAKE) signoff-base GRADE=100 SIGNOFF_FLAGS='$(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)' || status=1; \
	$(MAKE) eco-signoff GRADE=100 ECO_SIGNOFF_FLAGS='$(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)' || status=1; \
	$(MAKE) -j8 rclk-walk GRADE=100 || status=1; \
	$(MAKE) rclk-walk-bad rclk-walk-period-bad rclk-walk-derive-bad GRADE=100 || status=1; \
	exit $$status

# All six levels, one grade after the other
signoff:
	@status=0; \
	$(MAKE) signoff-83 || status=1; \
	$(MAKE) signoff-100 || status=1; \
	exit $$status
