# ============================================================================
# eco.mk : change order layout, proof and checks
# ============================================================================

# The change order is laid out on the routed base in BASE_BUILD. Every
# output goes to ECO_BUILD (eco/eco.mk).
BASE_BUILD  ?= $(BUILD)
ECO_THREADS ?= 4

ECO_LAYOUT  := laypnr -no_init -no_splash -exit -threads $(ECO_THREADS)
ECO_ENV      = ME_BUILD=$(abspath $(ECO_BUILD)) ME_BASE=$(abspath $(BASE_BUILD)) \
               ME_NETLIST=$(abspath $(ECO_BUILD)/synth/netlist.v) ME_THREADS=$(ECO_THREADS) \
               ME_LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl)

ECO_EDITS_DIR := $(ECO_BUILD)/eco
ECO_ROUTE_DIR := $(ECO_BUILD)/route
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_EQUIV_DIR := $(ECO_BUILD)/equiv
ECO_CHECK_DIR := $(ECO_BUILD)/check
ECO_SIM_DIR   := $(ECO_BUILD)/sim

ECO_LIBS = $(SLOW_LIB) $(ECO_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
           $(ECO_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------
# Base netlist against the synthesized change order. Only scan_en is held:
# test_mode is in the RTL too, and its reset bypass must match.
ECO_EDIT_INPUTS = $(BASE_BUILD)/final/final.v $(ECO_BUILD)/synth/netlist.v flow/eco_patch.py $(ECO_LIBS)
ECO_EDIT_OPTIONS = --hold scan_en=0 --skip-ports 'scan_out*'

# The base layout and the change order's netlist are built first where this
# checkout builds them
ECO_BASE_FINAL = $(if $(filter $(BASE_BUILD),$(PNR_BUILD)),$(FINAL_DIR)/final.odb)

$(ECO_EDITS_DIR)/edits.sha256: FORCE eco-synth $(ECO_BASE_FINAL)
	$(call write_stamp,$(ECO_EDIT_INPUTS),$(ECO_EDIT_OPTIONS))

$(ECO_EDITS_DIR)/edits.tcl: $(ECO_EDITS_DIR)/edits.sha256
	@echo "edit list of the change order, log in $(ECO_EDITS_DIR)/edits.log"
	@python3 flow/eco_patch.py --base $(BASE_BUILD)/final/final.v --eco $(ECO_BUILD)/synth/netlist.v \
	  --liberty $(ECO_LIBS) $(ECO_EDIT_OPTIONS) --out $@ > $(ECO_EDITS_DIR)/edits.log 2>&1 \
	  || { tail -n 20 $(ECO_EDITS_DIR)/edits.log; exit 1; }
	@grep -E '^(new cells|dead gates|check on)' $(ECO_EDITS_DIR)/edits.log | tail -n 4

.PHONY: eco-edits
eco-edits: $(ECO_EDITS_DIR)/edits.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
ECO_COMMON       = tools/layout_hooks.tcl flow/settings.tcl flow/route_settings.tcl \
                   $(GRADE_SDCS)
ECO_ROUTE_INPUTS = $(BASE_BUILD)/final/final.odb $(ECO_EDITS_DIR)/edits.tcl flow/eco.tcl $(ECO_COMMON)
ECO_FINAL_INPUTS = $(ECO_ROUTE_DIR)/8_route.odb flow/finish.tcl flow/skew_report.tcl $(ECO_COMMON)
ECO_GDS_INPUTS   = $(ECO_FINAL_DIR)/final.def flow/gds.py $(PLATFORM_SKY130)/sky130hd.lyt $(GDS_LEFS) $(GDS_CELLS)

$(ECO_ROUTE_DIR)/8_route.sha256: $(ECO_EDITS_DIR)/edits.tcl FORCE
	$(call write_stamp,$(ECO_ROUTE_INPUTS),$(ECO_LAYOUT))

$(ECO_FINAL_DIR)/final.sha256: $(ECO_ROUTE_DIR)/8_route.odb FORCE
	$(call write_stamp,$(ECO_FINAL_INPUTS),$(ECO_LAYOUT))

$(ECO_FINAL_DIR)/final_gds.sha256: $(ECO_FINAL_DIR)/final.odb FORCE
	$(call write_stamp,$(ECO_GDS_INPUTS),$(PYTHON_EXE))

$(ECO_ROUTE_DIR)/8_route.odb: $(ECO_ROUTE_DIR)/8_route.sha256
	$(ECO_ENV) ME_ECO_EDITS=$(abspath $(ECO_EDITS_DIR)/edits.tcl) \
	  $(ECO_LAYOUT) -log $(@D)/8_route.log flow/eco.tcl

$(ECO_FINAL_DIR)/final.odb: $(ECO_FINAL_DIR)/final.sha256
	$(ECO_ENV) $(ECO_LAYOUT) -log $(@D)/final.log flow/finish.tcl

$(ECO_FINAL_DIR)/final.def $(ECO_FINAL_DIR)/final.v: $(ECO_FINAL_DIR)/final.odb

$(ECO_FINAL_DIR)/final.gds: $(ECO_FINAL_DIR)/final_gds.sha256
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL_DIR)/final.def --top $(TOP) \
	  --tech $(PLATFORM_SKY130)/sky130hd.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@

.PHONY: eco-route eco-final eco-gds
eco-route: $(ECO_ROUTE_DIR)/8_route.odb
eco-final: $(ECO_FINAL_DIR)/final.odb
eco-gds:   $(ECO_FINAL_DIR)/final.gds

# Slack of the wrap paths, on the change order and on its base
.PHONY: eco-timing
eco-timing: $(ECO_FINAL_DIR)/final.odb
	@$(ECO_ENV) ME_BUILD=$(abspath $(BASE_BUILD)) ME_REPORT=$(abspath $(ECO_FINAL_DIR)/timing_base.txt) \
	  $(ECO_LAYOUT) -log $(ECO_FINAL_DIR)/timing_base.log flow/eco_timing.tcl > /dev/null
	@$(ECO_ENV) ME_REPORT=$(abspath $(ECO_FINAL_DIR)/timing.txt) \
	  $(ECO_LAYOUT) -log $(ECO_FINAL_DIR)/timing.log flow/eco_timing.tcl > /dev/null
	@grep -A5 '^Slack extracted' $(ECO_FINAL_DIR)/timing_base.txt | sed 's/^Slack/Base slack/'
	@grep -A5 '^Slack extracted' $(ECO_FINAL_DIR)/timing.txt | sed 's/^Slack/Change order slack/'
	@echo "reports in $(ECO_FINAL_DIR)/timing.txt and timing_base.txt"

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# As for the base, with the change order's sources and the final netlist.
# There the port buffers drive scan_out, so their outputs are left open too.
# The stamp waits for synthesis, which makes the patched sources and the
# run-time SRAM views that a parallel make would otherwise read too early.
ECO_EQUIV_DESIGN    = eco/design$(GRADE_SUFFIX).json
ECO_EQUIV_SOURCES   = $(ECO_RTL)
ECO_EQUIV_LIBS      = $(ECO_LIBS)
ECO_EQUIV_NETLIST   = $(ECO_FINAL_DIR)/final.v
ECO_EQUIV_NEEDS     = eco-synth
ECO_EQUIV_NET_EDITS = -e 's/\.\([A-Z_]*\)(scan_out\[[0-9]*\])/.\1()/g'
ECO_EQUIV_LABEL     = eco-equiv: final.v against the changed RTL

$(eval $(call equiv_rules,ECO_EQUIV))

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_DIR)/result.txt
	@cat $<

# ----------------------------------------------------------------------------
# Own checks: new flops, macros and power grid
# ----------------------------------------------------------------------------
# ECO_CHECK_DEF names another DEF, such as a damaged copy
ECO_CHECK_DEF    ?= $(ECO_FINAL_DIR)/final.def
ECO_CHECK_FLOPS  := u_regs.ring_depth*
ECO_CHECK_COUNT  := 8
ECO_CHECK_SPARES := spare_*
ECO_CHECK_MACROS := sky130_sram_*
ECO_MACRO_COUNT  := 10

ECO_CHECK_CLOCK  = python3 tests/eco/check_clock_scan.py --def $(ECO_CHECK_DEF) --base $(BASE_BUILD)/final/final.def \
                   --flops '$(ECO_CHECK_FLOPS)' --count $(ECO_CHECK_COUNT) --spares '$(ECO_CHECK_SPARES)'
ECO_CHECK_FROZEN = python3 tests/eco/check_frozen.py --def $(ECO_CHECK_DEF) --base $(BASE_BUILD)/final/final.def \
                   --macros '$(ECO_CHECK_MACROS)' --count $(ECO_MACRO_COUNT)

# Each new flop's clock leaf, its slew at ss against the bound of the edit
# script, and its arrival against the register mean, on the extracted layout
ECO_LEAF_SLEW := $(shell sed -n 's/^set eco(leaf_slew) *//p' flow/eco.tcl)
ECO_CHECK_LEAVES = ME_BUILD=$(abspath $(ECO_BUILD)) ME_THREADS=$(ECO_THREADS) \
                   ME_LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) ME_ECO_FLOPS='$(ECO_CHECK_FLOPS)' \
                   ME_ECO_COUNT=$(ECO_CHECK_COUNT) ME_ECO_LEAF_SLEW=$(ECO_LEAF_SLEW) \
                   laypnr -no_init -no_splash -exit -threads $(ECO_THREADS) flow/eco_leaves.tcl \
                   > $(ECO_FINAL_DIR)/eco_leaves.log 2>&1; \
                   status=$$?; grep -v '^\[\|^read \|^generated-by' $(ECO_FINAL_DIR)/eco_leaves.log; \
                   grep -q '^New flop leaves: within the bound' $(ECO_FINAL_DIR)/eco_leaves.log && [ $$status -eq 0 ]

.PHONY: eco-check eco-check-clock eco-check-frozen eco-check-leaves eco-check-bad eco-check-gated-bad eco-frozen-bad
eco-check: $(ECO_CHECK_DEF)
	@status=0; \
	$(ECO_CHECK_CLOCK) || status=1; \
	$(ECO_CHECK_FROZEN) || status=1; \
	$(ECO_CHECK_LEAVES) || status=1; \
	exit $$status

eco-check-leaves: $(ECO_FINAL_DIR)/final.odb
	@$(ECO_CHECK_LEAVES)

# The same layout against a leaf bound below every slew must fail on each
# new flop
.PHONY: eco-check-leaves-bad
eco-check-leaves-bad: $(ECO_FINAL_DIR)/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	@if $(MAKE) --no-print-directory eco-check-leaves ECO_LEAF_SLEW=0.001 > $(ECO_CHECK_DIR)/leaves_bad.log 2>&1; then \
	  echo "eco-check-leaves-bad: FAIL, the check passed a leaf bound of 0.001 ns"; exit 1; \
	elif [ "$$(grep -c '^FAIL: .* over the leaf bound of 0.001 ns' $(ECO_CHECK_DIR)/leaves_bad.log)" != $(ECO_CHECK_COUNT) ]; then \
	  cat $(ECO_CHECK_DIR)/leaves_bad.log; echo "eco-check-leaves-bad: FAIL, the check did not fail on each new flop"; exit 1; \
	fi; \
	echo "eco-check-leaves-bad: PASS, the check failed on all $(ECO_CHECK_COUNT) new flops as it must"

eco-check-clock: $(ECO_CHECK_DEF)
	@$(ECO_CHECK_CLOCK)

eco-check-frozen: $(ECO_CHECK_DEF)
	@$(ECO_CHECK_FROZEN)

# A copy of the DEF with one new flop's clock pin on a net of its own must fail
eco-check-bad: $(ECO_FINAL_DIR)/final.def eco-frozen-bad
	@mkdir -p $(ECO_CHECK_DIR)
	@python3 tests/eco/move_clock_pin.py --def $< --flop 'u_regs.ring_depth\[3\]$$_DFFE_PP_' \
	  --out $(ECO_CHECK_DIR)/bad_clock.def
	@if $(MAKE) --no-print-directory eco-check-clock ECO_CHECK_DEF=$(ECO_CHECK_DIR)/bad_clock.def; then \
	  echo "eco-check-bad: FAIL, the check passed a flop on a clock net of its own"; exit 1; \
	else \
	  echo "eco-check-bad: PASS, the check failed as it must"; \
	fi

# A copy with one new flop moved onto the output of a clock gate must fail
# on that flop's gated leaf alone
eco-check-gated-bad: $(ECO_FINAL_DIR)/final.def
	@mkdir -p $(ECO_CHECK_DIR)
	@python3 tests/eco/gate_clock_pin.py --def $< --flop 'u_regs.ring_depth\[3\]$$_DFFE_PP_' \
	  --out $(ECO_CHECK_DIR)/bad_gated_clock.def
	@if $(MAKE) --no-print-directory eco-check-clock ECO_CHECK_DEF=$(ECO_CHECK_DIR)/bad_gated_clock.def \
	    > $(ECO_CHECK_DIR)/bad_gated_clock.log 2>&1; then \
	  echo "eco-check-gated-bad: FAIL, the check passed a flop on a gated leaf"; exit 1; \
	elif ! grep -q '^FAIL: u_regs.ring_depth\[3\].*: clock leaf .* is gated by ' $(ECO_CHECK_DIR)/bad_gated_clock.log || \
	     grep '^FAIL' $(ECO_CHECK_DIR)/bad_gated_clock.log | grep -qv '^FAIL: u_regs.ring_depth\[3\]'; then \
	  cat $(ECO_CHECK_DIR)/bad_gated_clock.log; echo "eco-check-gated-bad: FAIL, the check did not fail on the gated leaf alone"; exit 1; \
	fi; \
	grep '^FAIL' $(ECO_CHECK_DIR)/bad_gated_clock.log; \
	echo "eco-check-gated-bad: PASS, the check failed as it must"

# Copies with one macro moved by 10 um and with one VDD strap on met4 cut
# 10 um short must each fail, on that damage and not on another fault.
# $(call eco_frozen_fails,COPY,PATTERN) runs the check on COPY and looks for
# PATTERN among its lines.
define eco_frozen_fails
if $(MAKE) --no-print-directory eco-check-frozen ECO_CHECK_DEF=$(1) > $(1).log 2>&1; then \
  echo "eco-frozen-bad: FAIL, the check passed $(1)"; exit 1; \
elif ! grep -q '$(2)' $(1).log; then \
  cat $(1).log; echo "eco-frozen-bad: FAIL, the check failed on $(1) for another reason"; exit 1; \
fi; \
grep '^FAIL' $(1).log; \
echo "eco-frozen-bad: PASS, the check failed on $(1) as it must"
endef

eco-frozen-bad: $(ECO_FINAL_DIR)/final.def
	@mkdir -p $(ECO_CHECK_DIR)
	@python3 tests/eco/damage_frozen.py --def $< --move-macro 'g_bank\[0\].u_bank.u_sram.u_macro' --by 10000 \
	  --out $(ECO_CHECK_DIR)/bad_macro.def
	@$(call eco_frozen_fails,$(ECO_CHECK_DIR)/bad_macro.def,^FAIL: g_bank\[0\]\.u_bank\.u_sram\.u_macro: FIXED)
	@python3 tests/eco/damage_frozen.py --def $< --cut-strap VDD --by 10000 \
	  --out $(ECO_CHECK_DIR)/bad_strap.def
	@$(call eco_frozen_fails,$(ECO_CHECK_DIR)/bad_strap.def,^FAIL: VDD: base shapes missing 1,)

# ----------------------------------------------------------------------------
# Scan shift and reset from X on the change order
# ----------------------------------------------------------------------------
# The simulations take BUILD for their sources; the layout folders stay
# those of this make, or the change order would be rebuilt on itself
ECO_SIM_VARS = BUILD=$(ECO_BUILD) PNR_BUILD=$(PNR_BUILD) BASE_BUILD=$(BASE_BUILD) RTL="$(ECO_RTL)" SIM_DIR=$(ECO_SIM_DIR)

.PHONY: eco-scan-shift eco-reset-x
eco-scan-shift: $(ECO_FINAL_DIR)/final.v
	@$(MAKE) --no-print-directory scan-shift $(ECO_SIM_VARS) SCAN_NETLIST=$(ECO_FINAL_DIR)/final.v

eco-reset-x:
	@$(MAKE) --no-print-directory reset-x $(ECO_SIM_VARS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
ECO_SIGNOFF_OUT ?= build/signoff/innsbruck_me$(GRADE_SUFFIX)-eco

.PHONY: eco-signoff
eco-signoff: $(ECO_FINAL_DIR)/final.gds eco-equiv
	@status=0; \
	signoff run signoff/innsbruck_me$(GRADE_SUFFIX)-eco.toml -D base=$(BASE_BUILD) --out $(ECO_SIGNOFF_OUT) \
	  $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	$(MAKE) --no-print-directory eco-check-leaves-bad || status=1; \
	$(MAKE) --no-print-directory eco-check-gated-bad || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco-reset-x || status=1; \
	$(MAKE) --no-print-directory check-select-reset SELECT_CHECK_DEF=$(ECO_FINAL_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory eco-check-reset-timing || status=1; \
	$(MAKE) --no-print-directory skew-check SKEW_BUILD=$(ECO_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-clock-tree CLOCK_BUILD=$(ECO_BUILD) || status=1; \
	$(MAKE) --no-print-directory power-intent pr-tests POWER_RTL_DIR=$(ECO_SRC)/rtl POWER_BENCH_DIR=$(ECO_SRC) POWER_DIR=build/power$(GRADE_TAG)-eco || status=1; \
	$(MAKE) --no-print-directory reset-tests POWER_RTL_DIR=$(ECO_SRC)/rtl POWER_BENCH_DIR=$(ECO_SRC) RESET_TEST_DIR=build/reset$(GRADE_TAG)-eco || status=1; \
	$(MAKE) --no-print-directory power-report POWER_SIGNOFF=$(ECO_SIGNOFF_OUT) POWER_NETLIST=$(ECO_FINAL_DIR)/final.v || status=1; \
	exit $$status
