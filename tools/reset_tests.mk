# ============================================================================
# reset_tests.mk : core reset cases and reset mutants
# ============================================================================

# Each case runs inside the clock gating monitors of power_tests.mk, which
# also check the gates and selects in every reset cycle
RESET_TEST_DIR    ?= build/reset
RESET_CASE_BENCH   = $(POWER_BENCH_DIR)/model/me_model_pkg.sv tests/reset/reset_cases_tb.sv tests/power/power_intent_tb.sv
RESET_TEST_DEFINE  = -DPOWER_WRAPPED_BENCH=reset_cases_tb
RESET_CASES        = result_ready fill_offsets fill_offsets_busy result_offsets access_reset idle_reset release_access

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
$(RESET_TEST_DIR)/cases/%.txt: $(RESET_CASE_BENCH) $(POWER_PROGRAMS) FORCE
	@mkdir -p $(@D)
	@$(call power_sim,power_intent_tb,$(call power_rtl,$(POWER_RTL_DIR)) $(RESET_CASE_BENCH),+test=$*,$(@:.txt=.log),$(RESET_TEST_DEFINE)); \
	$(call power_summary,$(@:.txt=.log)); \
	checked=$$(sed -n 's/^checked \([0-9]*\) values.*/\1/p' $(@:.txt=.log)); \
	if [ $$passed -eq 1 ]; then \
	  echo "reset-tests $*: PASS, $$checked values checked, $$resets cycles in reset, 0 wrong pulses" > $@; \
	else \
	  echo "reset-tests $*: FAIL, exit $$rc, $$verdict, log in $(@:.txt=.log)"; \
	  grep -m 8 -E '^BENCH FAIL|power intent: ERROR' $(@:.txt=.log); \
	  exit 1; \
	fi
	@cat $@

.PHONY: reset-tests
reset-tests: $(RESET_CASES:%=$(RESET_TEST_DIR)/cases/%.txt)
	@echo "reset-tests: PASS on $(words $(RESET_CASES)) cases"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each mutant breaks one reset path in a copy of the RTL and must fail a
# run: the reset cases first, then the locked bench's runs, all under the
# monitors. The first failing run and its first message are recorded.
RESET_MUTANTS    = $(shell python3 tests/reset/mutate_reset.py --list)
RESET_MUTANT_DIR = $(RESET_TEST_DIR)/mutants
RESET_RUNS       = $(RESET_CASES:%=case:%) $(POWER_TESTS:%=locked:%)

$(RESET_MUTANT_DIR)/%/result.txt: tests/reset/mutate_reset.py $(RESET_CASE_BENCH) $(POWER_INTENT_BENCH) $(POWER_PROGRAMS) FORCE
	@python3 tests/reset/mutate_reset.py $* $(POWER_RTL_DIR) $(@D)/rtl || \
	  { echo "mutant $*: ERROR, no copy made" > $@; exit 0; }
	@caught=""; \
	for run in $(RESET_RUNS); do \
	  test=$${run#*:}; log=$(@D)/$${run%%:*}_$$test.log; \
	  if [ $${run%%:*} = case ]; then \
	    $(call power_sim,power_intent_tb,$(call power_rtl,$(@D)/rtl) $(RESET_CASE_BENCH),+test=$$test,$$log,$(RESET_TEST_DEFINE)); \
	  else \
	    $(call power_sim,power_intent_tb,$(call power_rtl,$(@D)/rtl) $(POWER_INTENT_BENCH),+test=$$test,$$log); \
	  fi; \
	  if [ $$passed -eq 0 ]; then \
	    if ! grep -q '^BENCH \(PASS\|FAIL\)' $$log; then caught="ERROR, $$run did not run (exit $$rc)"; break; fi; \
	    how=$$(grep -m 1 -E '^BENCH FAIL|power intent: ERROR' $$log | sed 's/^BENCH FAIL: //; s/^power intent: ERROR, //'); \
	    caught="caught by $$run: $$how"; break; \
	  fi; \
	done; \
	echo "mutant $*: $${caught:-MISSED, every run passed}" > $@

.PHONY: reset-mutants
reset-mutants: $(RESET_MUTANTS:%=$(RESET_MUTANT_DIR)/%/result.txt)
	@cat $^ | tee $(RESET_MUTANT_DIR)/table.txt
	@total=$$(wc -l < $(RESET_MUTANT_DIR)/table.txt); \
	missed=$$(grep -cv ': caught by ' $(RESET_MUTANT_DIR)/table.txt); \
	if [ $$missed -ne 0 ]; then echo "reset-mutants: FAIL, $$missed of $$total missed or not run"; exit 1; fi; \
	echo "reset-mutants: PASS, $$total of $$total caught"
