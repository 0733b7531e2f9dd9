# ============================================================================
# power_tests.mk : clock gating checks and cases of release 1.3
# ============================================================================

POWER_DIR  ?= build/power
POWER_SEED ?= 1

# RTL folder under test, read with the file list of design.json
POWER_RTL_DIR ?= rtl
power_rtl = $(patsubst rtl/%,$(1)/%,$(RTL))

POWER_MODELS = $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v \
               $(SRAMS:%=$(SRAM_DIR)/verilog/%.v)

POWER_OPTIONS = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --timescale 1ns/1ps \
                --seed $(POWER_SEED) --threads 2 -I $(POWER_BENCH_DIR)/tb

# Folder of the testbench and model that the monitor wraps: the locked ones,
# or a revision's patched copies
POWER_BENCH_DIR ?= .
POWER_INTENT_BENCH = $(POWER_BENCH_DIR)/model/me_model_pkg.sv $(POWER_BENCH_DIR)/tb/innsbruck_me_tb.sv \
                     tests/power/power_intent_tb.sv
POWER_CASE_BENCH   = tests/power/power_cases_tb.sv
POWER_PROGRAMS     = sw/search.hex $(wildcard tests/cases/*.hex)

# Runs of the locked bench, the workload first, and the directed cases
POWER_TESTS = workload reset regreset collide backpressure tracker restart regmap
POWER_CASES = fill_busy reg_reset ref_reset illegal_offset held_read reg_walk fill_stalls \
              reset_bypass held_sad held_sad_effects ebreak_drain

# Release 1.2, whose macros are clocked on every cycle
POWER_OLD_COMMIT ?= 40ccce6

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# $(call power_sim,TOP,FILES,PLUSARGS,LOG,OPTIONS) leaves passed at 1 only
# for exit 0, BENCH PASS as the last verdict and no BENCH FAIL line, and the
# last verdict in verdict. A run that hangs is stopped after two minutes.
define power_sim
rc=0; \
timeout 120 $(SIMULATE) $(POWER_OPTIONS) $(5) $(2) $(POWER_MODELS) --top $(1) $(3) > $(4) 2>&1 || rc=$$?; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(4) | tail -n 1); \
verdict=$${verdict:-no verdict}; \
passed=0; \
if [ $$rc -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(4); then passed=1; fi
endef

# $(call power_summary,LOG) sets the monitors' totals of one run
define power_summary
cycles=$$(sed -n 's/^power intent: \([0-9]*\) cycles checked/\1/p' $(1)); \
reads=$$(sed -n 's/^power intent: reference reads \([0-9]*\) checked.*/\1/p' $(1)); \
resets=$$(sed -n 's/^power intent: reset cycles \([0-9]*\) checked.*/\1/p' $(1)); \
wrong=$$(awk '/^power intent: (port|gate) / { total += $$NF } END { print total + 0 }' $(1)); \
port_wrong=$$(awk '/^power intent: port / { total += $$NF } END { print total + 0 }' $(1))
endef

# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------
# Every run of the locked bench under the gating monitors. The workload's
# table of pulses per macro port and gate is kept beside the logs.
$(POWER_DIR)/intent/%.txt: $(POWER_INTENT_BENCH) $(POWER_PROGRAMS) FORCE
	@mkdir -p $(@D)
	@$(call power_sim,power_intent_tb,$(call power_rtl,$(POWER_RTL_DIR)) $(POWER_INTENT_BENCH),+test=$*,$(@:.txt=.log)); \
	$(call power_summary,$(@:.txt=.log)); \
	if [ $$passed -eq 1 ]; then \
	  echo "power-intent $*: PASS, $$cycles cycles, $$resets in reset, $$reads reference reads, 0 wrong pulses" > $@; \
	else \
	  echo "power-intent $*: FAIL, exit $$rc, $$verdict, $${wrong:-no} wrong pulses, log in $(@:.txt=.log)"; \
	  grep -m 8 'power intent: ERROR' $(@:.txt=.log); \
	  exit 1; \
	fi
	@cat $@

.PHONY: power-intent
power-intent: $(POWER_TESTS:%=$(POWER_DIR)/intent/%.txt)
	@grep -E '^power intent: (port|gate|reference|[0-9]+ cycles)' $(POWER_DIR)/intent/workload.log \
	  > $(POWER_DIR)/intent/workload_pulses.txt
	@echo "power-intent: PASS on $(words $(POWER_TESTS)) runs, pulses of the workload in $(POWER_DIR)/intent/workload_pulses.txt"

# The macro port checks alone on release 1.2 must fail, on wrong pulses at
# the ports
POWER_OLD_DIR := $(POWER_DIR)/release-1.2

.PHONY: power-intent-bad
power-intent-bad: $(POWER_INTENT_BENCH)
	@rm -rf $(POWER_OLD_DIR) && mkdir -p $(POWER_OLD_DIR)
	@git archive $(POWER_OLD_COMMIT) rtl | tar -x -C $(POWER_OLD_DIR)
	@$(call power_sim,power_intent_tb,$(call power_rtl,$(POWER_OLD_DIR)/rtl) $(POWER_INTENT_BENCH),+test=workload,$(POWER_OLD_DIR)/workload.log,-DPOWER_PORTS_ONLY); \
	$(call power_summary,$(POWER_OLD_DIR)/workload.log); \
	if [ $$passed -eq 1 ] || [ -z "$$cycles" ] || [ $$port_wrong -eq 0 ]; then \
	  echo "power-intent-bad: FAIL, the port checks did not fail on release 1.2 ($$verdict, $$port_wrong wrong pulses at the ports)"; exit 1; \
	fi; \
	echo "power-intent-bad: PASS, release 1.2 failed with $$port_wrong wrong pulses at the ports in $$cycles cycles ($$verdict)"

# ----------------------------------------------------------------------------
# Fill, register and reset cases
# ----------------------------------------------------------------------------
$(POWER_DIR)/cases/%.txt: $(POWER_CASE_BENCH) $(POWER_PROGRAMS) FORCE
	@mkdir -p $(@D)
	@$(call power_sim,power_cases_tb,$(call power_rtl,$(POWER_RTL_DIR)) $(POWER_CASE_BENCH),+test=$*,$(@:.txt=.log)); \
	checked=$$(sed -n 's/^checked \([0-9]*\) values.*/\1/p' $(@:.txt=.log)); \
	if [ $$passed -eq 1 ]; then \
	  echo "pr-tests $*: PASS, $$checked values checked" > $@; \
	else \
	  echo "pr-tests $*: FAIL, exit $$rc, $$verdict, log in $(@:.txt=.log)"; \
	  grep -m 6 '^BENCH FAIL' $(@:.txt=.log); \
	  exit 1; \
	fi
	@cat $@

.PHONY: pr-tests
pr-tests: $(POWER_CASES:%=$(POWER_DIR)/cases/%.txt)
	@echo "pr-tests: PASS on $(words $(POWER_CASES)) cases"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each gate mutant holds one clock gate enable at 1 or 0 in a copy of
# the RTL and must fail a run under the monitors, the workload first. Each
# case mutant is a bad input of one case, which must fail on it.
POWER_MUTANTS      = $(shell python3 tests/power/mutate_gates.py --list)
POWER_CASE_MUTANTS = $(shell python3 tests/power/mutate_gates.py --cases)
POWER_MUTANT_DIR   = $(POWER_DIR)/mutants

$(POWER_MUTANT_DIR)/%/result.txt: tests/power/mutate_gates.py $(POWER_INTENT_BENCH) $(POWER_PROGRAMS) FORCE
	@python3 tests/power/mutate_gates.py $* $(POWER_RTL_DIR) $(@D)/rtl || \
	  { echo "mutant $*: ERROR, no copy made" > $@; exit 0; }
	@caught=""; \
	for test in $(POWER_TESTS); do \
	  $(call power_sim,power_intent_tb,$(call power_rtl,$(@D)/rtl) $(POWER_INTENT_BENCH),+test=$$test,$(@D)/$$test.log); \
	  if [ $$passed -eq 0 ]; then \
	    if ! grep -q '^BENCH \(PASS\|FAIL\)' $(@D)/$$test.log; then caught="ERROR, $$test did not run (exit $$rc)"; break; fi; \
	    how=$$(sed -n 's/^BENCH FAIL: power intent, \(.*\)/\1/p' $(@D)/$$test.log); \
	    caught="caught by $$test: $${how:-$$verdict}"; break; \
	  fi; \
	done; \
	echo "mutant $*: $${caught:-MISSED, every run passed}" > $@

$(POWER_MUTANT_DIR)/case_%/result.txt: tests/power/mutate_gates.py $(POWER_CASE_BENCH) $(POWER_PROGRAMS) FORCE
	@name=$*; run=$$(python3 tests/power/mutate_gates.py --run $$name); \
	python3 tests/power/mutate_gates.py $$name $(POWER_RTL_DIR) $(@D)/rtl || \
	  { echo "case mutant $$name: ERROR, no copy made" > $@; exit 0; }; \
	$(call power_sim,power_cases_tb,$(call power_rtl,$(@D)/rtl) $(POWER_CASE_BENCH),+test=$$run,$(@D)/$$run.log); \
	if ! grep -q '^BENCH \(PASS\|FAIL\)' $(@D)/$$run.log; then \
	  echo "case mutant $$name: ERROR, $$run did not run (exit $$rc)" > $@; \
	elif [ $$passed -eq 0 ]; then \
	  echo "case mutant $$name: caught by $$run: $$(grep -m 1 '^BENCH FAIL' $(@D)/$$run.log | cut -c 13-), $${verdict#BENCH FAIL: }" > $@; \
	else \
	  echo "case mutant $$name: MISSED by $$run" > $@; \
	fi

.PHONY: power-mutants
power-mutants: $(POWER_MUTANTS:%=$(POWER_MUTANT_DIR)/%/result.txt) \
               $(POWER_CASE_MUTANTS:%=$(POWER_MUTANT_DIR)/case_%/result.txt)
	@cat $^ | tee $(POWER_MUTANT_DIR)/table.txt
	@total=$$(wc -l < $(POWER_MUTANT_DIR)/table.txt); \
	missed=$$(grep -cv ': caught by ' $(POWER_MUTANT_DIR)/table.txt); \
	if [ $$missed -ne 0 ]; then echo "power-mutants: FAIL, $$missed of $$total missed or not run"; exit 1; fi; \
	echo "power-mutants: PASS, $$total of $$total caught"
