# ============================================================================
# eco.mk : change order layout, proof and checks
# ============================================================================

# The change order is laid out on the routed base in BASE_BUILD. Every
# output goes to ECO_BUILD (eco/eco.mk).
BASE_BUILD  ?= build/innsbruck_me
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
                   constraints/func.sdc constraints/shift.sdc constraints/common.tcl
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
# As equiv.mk does for the base: the reference from the patched sources
# without scan_out, and the final netlist without the chain ends. There the
# port buffers drive scan_out, and their outputs are left open.
ECO_REF_OPTIONS = --top $(TOP) $(addprefix --lib ,$(ECO_LIBS)) --remove-port scan_out
ECO_LIBERTY     = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(realpath $(ECO_LIBS))))

$(ECO_EQUIV_DIR)/ref.sha256: FORCE
	$(call write_stamp,eco/design.json $(ECO_RTL) $(ECO_LIBS),$(SYNTH_VERSION) $(ECO_REF_OPTIONS))

$(ECO_EQUIV_DIR)/in/ref.v: $(ECO_EQUIV_DIR)/ref.sha256
	@mkdir -p $(@D)
	@gatesyn ref $(ECO_REF_OPTIONS) --findings $(ECO_EQUIV_DIR)/ref.findings -o $@ $(ECO_RTL) \
	  > $(ECO_EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(ECO_EQUIV_DIR)/ref.log; exit 1; }

$(ECO_EQUIV_DIR)/in/ref.v.boxes: $(ECO_EQUIV_DIR)/in/ref.v

$(ECO_EQUIV_DIR)/in/net.v: $(ECO_FINAL_DIR)/final.v
	@mkdir -p $(@D)
	@sed -z -e 's/,\n *scan_out);/);/' \
	        -e 's/\n *scan_out,\n/\n/' \
	        -e 's/\n *output \[[0-9]*:0\] scan_out;//' \
	        -e 's/\n *assign scan_out\[[^\n]*;//g' \
	        -e 's/\.\([A-Z_]*\)(scan_out\[[0-9]*\])/.\1()/g' $< > $@.new
	@! grep -q scan_out $@.new || { echo "scan_out is still in $@.new"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_EQUIV_DIR)/job.yaml: tools/equiv.yaml.in FORCE
	@mkdir -p $(@D)
	@sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(ECO_LIBERTY)|" \
	     -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Only exit 0 passes
$(ECO_EQUIV_DIR)/result.txt: $(ECO_EQUIV_DIR)/job.yaml $(ECO_EQUIV_DIR)/in/ref.v $(ECO_EQUIV_DIR)/in/ref.v.boxes \
                             $(ECO_EQUIV_DIR)/in/net.v
	@cd "$$(realpath $(ECO_EQUIV_DIR))" || exit 1; \
	rm -f result.txt; \
	start=$$(date +%s); \
	rc=0; \
	$(EQUIV) --config job.yaml > eqcheck.out 2>&1 || rc=$$?; \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' eqcheck.out | tail -n 1); \
	verdict=$${verdict#Verdict: }; \
	line="eco-equiv: final.v against the changed RTL $${verdict:-gave no verdict} (exit $$rc) in $$(( $$(date +%s) - start )) s"; \
	if [ $$rc -ne 0 ]; then \
	  echo "$$line"; \
	  grep -E 'diagnosis|Verdict|ERROR' eqcheck.out | sed 's/^.*\[eqcheck\] //' | cut -c1-300; \
	  echo "log in $(ECO_EQUIV_DIR)/eqcheck.out"; \
	  exit 1; \
	fi; \
	echo "$$line" > result.txt

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_DIR)/result.txt
	@cat $<

# ----------------------------------------------------------------------------
# Own check: new flops on existing clock leaves and in a scan chain
# ----------------------------------------------------------------------------
# ECO_CHECK_DEF names another DEF, such as a damaged copy
ECO_CHECK_DEF   ?= $(ECO_FINAL_DIR)/final.def
ECO_CHECK_FLOPS := u_regs.ring_depth*
ECO_CHECK_COUNT := 8

.PHONY: eco-check eco-check-bad
eco-check: $(ECO_CHECK_DEF)
	@python3 tests/eco/check_clock_scan.py --def $(ECO_CHECK_DEF) --base $(BASE_BUILD)/final/final.def \
	  --flops '$(ECO_CHECK_FLOPS)' --count $(ECO_CHECK_COUNT)

# A copy of the DEF with one new flop's clock pin on a net of its own must fail
eco-check-bad: $(ECO_FINAL_DIR)/final.def
	@mkdir -p $(ECO_CHECK_DIR)
	@python3 tests/eco/move_clock_pin.py --def $< --flop 'u_regs.ring_depth\[3\]$$_DFFE_PP0P_' \
	  --out $(ECO_CHECK_DIR)/bad_clock.def
	@if $(MAKE) --no-print-directory eco-check ECO_CHECK_DEF=$(ECO_CHECK_DIR)/bad_clock.def; then \
	  echo "eco-check-bad: FAIL, the check passed a flop on a clock net of its own"; exit 1; \
	else \
	  echo "eco-check-bad: PASS, the check failed as it must"; \
	fi

# ----------------------------------------------------------------------------
# Scan shift and reset from X on the change order
# ----------------------------------------------------------------------------
ECO_SIM_VARS = BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" SIM_DIR=$(ECO_SIM_DIR)

.PHONY: eco-scan-shift eco-reset-x
eco-scan-shift: $(ECO_FINAL_DIR)/final.v
	@$(MAKE) --no-print-directory scan-shift $(ECO_SIM_VARS) SCAN_NETLIST=$(ECO_FINAL_DIR)/final.v

eco-reset-x:
	@$(MAKE) --no-print-directory reset-x $(ECO_SIM_VARS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
ECO_SIGNOFF_OUT ?= build/signoff/innsbruck_me-eco

.PHONY: eco-signoff
eco-signoff: $(ECO_FINAL_DIR)/final.gds eco-equiv
	@status=0; \
	signoff run signoff/innsbruck_me-eco.toml -D base=$(BASE_BUILD) --out $(ECO_SIGNOFF_OUT) \
	  $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco-reset-x || status=1; \
	exit $$status
