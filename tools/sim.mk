# ============================================================================
# sim.mk : scan shift and reset X simulations
# ============================================================================

SIM_DIR  ?= build/sim$(GRADE_TAG)
SIM_SEED ?= 1

# Functional kit models. The 1 ns flop delay keeps flops on gated and
# ungated clocks from racing in the shift.
SIM_MODELS = $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v \
             $(SRAMS:%=$(SRAM_DIR)/verilog/%.v)

# Port signals and the instance, shared with the sign-off bench
SIM_INCLUDES := tb/innsbruck_me_ports.svh

SIM_OPTIONS = -I tb -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --timescale 1ns/1ps --seed $(SIM_SEED)

# $(call run_bench,name,top,sources,plusargs,log) prints one PASS or FAIL
# line. Only exit 0 with a PASS line as the last verdict passes.
define run_bench
	@mkdir -p $(@D)
	@rm -f $@
	@rc=0; \
	$(SIMULATE) $(SIM_OPTIONS) $(SIM_MODELS) $(3) --top $(2) $(4) > $(5) 2>&1 || rc=$$?; \
	verdict=$$(grep -oE '(PASS|FAIL):.*' $(5) | tail -n 1); \
	if [ $$rc -ne 0 ] || [ "$${verdict%%:*}" != PASS ]; then \
	  echo "$(1): FAIL, exit $$rc, $${verdict:-no verdict}"; \
	  grep -E '^(FAIL|  [a-z])' $(5) | head -n 12; \
	  echo "log in $(5)"; \
	  exit 1; \
	fi; \
	echo "$(1): $$verdict" > $@
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Netlist of the last layout stage that exists
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/final.v) $(BUILD)/place/5_place.v)
SCAN_BENCH   := tests/scan/scan_shift_tb.sv

# The bench checks the flushed lengths against the count of every flop but
# the unused spares, so a flop left out of the chains fails it
SCAN_FLOPS = $(shell python3 tests/scan/count_flops.py $(SCAN_NETLIST))

$(SIM_DIR)/scan_shift.sha256: $(SCAN_NETLIST) FORCE
	$(call write_stamp,$(SCAN_NETLIST) $(SCAN_BENCH) $(SIM_INCLUDES) tools/sim.mk tests/scan/count_flops.py $(SIM_MODELS),$(SIM_VERSION) $(SIM_OPTIONS))

$(SIM_DIR)/scan_shift.txt: $(SIM_DIR)/scan_shift.sha256
	$(call run_bench,scan-shift $(notdir $(SCAN_NETLIST)),scan_shift_tb,$(SCAN_NETLIST) $(SCAN_BENCH),+flops=$(SCAN_FLOPS),$(SIM_DIR)/scan_shift.log)

.PHONY: scan-shift
scan-shift: $(SIM_DIR)/scan_shift.txt
	@cat $<

# A copy of the netlist in which one spare flop drives a net, as a used spare
# left out of the chains would, must fail the shift
SCAN_BAD_DIR := $(SIM_DIR)/scan_bad

.PHONY: scan-shift-bad
scan-shift-bad: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BAD_DIR)
	@sed 's/ spare_0_dff_0 (/ spare_0_dff_0 (.Q(spare_0_used),/' $(SCAN_NETLIST) > $(SCAN_BAD_DIR)/used_spare.v
	@grep -q 'spare_0_used' $(SCAN_BAD_DIR)/used_spare.v || { echo "scan-shift-bad: FAIL, no spare flop to use"; exit 1; }
	@if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_BAD_DIR)/used_spare.v SIM_DIR=$(SCAN_BAD_DIR) \
	      > $(SCAN_BAD_DIR)/run.log 2>&1; then \
	  echo "scan-shift-bad: FAIL, the shift passed a used spare flop outside the chains"; exit 1; \
	else \
	  grep -m1 'scan-shift' $(SCAN_BAD_DIR)/run.log; \
	  echo "scan-shift-bad: PASS, the shift failed as it must"; \
	fi

# Leaving test mode with scan_en at 1 keeps every flop on its scan input,
# so the reset clears no select, and a select flop left at a shifted 1
# writes its macro once test_mode falls. The shift must fail on that write.
SCAN_EXIT_BAD_DIR := $(SIM_DIR)/scan_exit_bad

.PHONY: scan-shift-exit-bad
scan-shift-exit-bad: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_EXIT_BAD_DIR)
	@rc=0; \
	$(SIMULATE) $(SIM_OPTIONS) $(SIM_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) --top scan_shift_tb \
	  +flops=$(SCAN_FLOPS) +exit_scan_en=1 > $(SCAN_EXIT_BAD_DIR)/scan_shift.log 2>&1 || rc=$$?; \
	verdict=$$(grep -oE '(PASS|FAIL):.*' $(SCAN_EXIT_BAD_DIR)/scan_shift.log | tail -n 1); \
	written=$$(sed -n 's/^FAIL exit: \([0-9]*\) macro port edges.*/\1/p' $(SCAN_EXIT_BAD_DIR)/scan_shift.log); \
	if [ $$rc -eq 0 ] || [ "$${verdict%%:*}" != FAIL ] || [ -z "$$written" ]; then \
	  echo "scan-shift-exit-bad: FAIL, leaving test mode with scan_en at 1 wrote no macro (exit $$rc, $${verdict:-no verdict}), log in $(SCAN_EXIT_BAD_DIR)/scan_shift.log"; \
	  exit 1; \
	fi; \
	grep -m 3 'written during the test mode exit' $(SCAN_EXIT_BAD_DIR)/scan_shift.log; \
	echo "scan-shift-exit-bad: PASS, the exit with scan_en at 1 wrote macros at $$written port edges and failed as it must"

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------
RESET_BENCH := tests/xprop/reset_x_tb.sv

$(SIM_DIR)/reset_x_rtl.sha256: FORCE
	$(call write_stamp,design.json $(RTL) $(RESET_BENCH) $(SIM_INCLUDES) tools/sim.mk $(SIM_MODELS),$(SIM_VERSION) $(SIM_OPTIONS))

$(SIM_DIR)/reset_x_rtl.txt: $(SIM_DIR)/reset_x_rtl.sha256
	$(call run_bench,reset-x RTL,reset_x_tb,$(RTL) $(RESET_BENCH),,$(SIM_DIR)/reset_x_rtl.log)

$(SIM_DIR)/reset_x_synth.sha256: $(SYNTH_DIR)/netlist.v FORCE
	$(call write_stamp,$(SYNTH_DIR)/netlist.v $(RESET_BENCH) tools/sim.mk $(SIM_MODELS),$(SIM_VERSION) $(SIM_OPTIONS))

$(SIM_DIR)/reset_x_synth.txt: $(SIM_DIR)/reset_x_synth.sha256
	$(call run_bench,reset-x synthesized netlist,reset_x_tb,$(SYNTH_DIR)/netlist.v $(RESET_BENCH),,$(SIM_DIR)/reset_x_synth.log)

.PHONY: reset-x
reset-x: $(SIM_DIR)/reset_x_rtl.txt $(SIM_DIR)/reset_x_synth.txt
	@echo "reset-x: PASS on the RTL and the synthesized netlist"
