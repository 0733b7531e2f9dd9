# ============================================================================
# held_mutants.mk : mutants of the core's stall behind a held S1 read
# ============================================================================

# The runs come from power_tests.mk. Each patch in tests/cases/held_mutants
# undoes one line of the mend in a copy of the RTL. The mutant is killed
# when held_sad or held_sad_effects fails on the copy, built with the
# probes inside the design or with the ports alone. A run without a verdict, or stopped by the watchdog, leaves
# the mutant undecided. The unmutated copy must pass all four runs.
#
# best_take survives and is listed so. It cannot change an output, because
# sad_hold is set only with S1 valid, which keeps sad_busy and so ex_best_wait
# at 1 and best_take at 0 in the same cycle.
HELD_MUTANTS     = $(basename $(notdir $(wildcard tests/cases/held_mutants/*.patch)))
HELD_MUTANT_DIR  = $(POWER_DIR)/held-mutants
HELD_MUTANT_RUNS = held_sad held_sad_effects

# $(call held_runs,FOLDER,OPTIONS,SUFFIX) runs the cases on FOLDER/rtl. It
# sets outcome to the first failed check of each failing run, and
# undecided to the first run without a verdict.
define held_runs
outcome=""; undecided=""; \
for run in $(HELD_MUTANT_RUNS); do \
  log=$(1)/$${run}$(3).log; \
  $(call power_sim,power_cases_tb,$(call power_rtl,$(1)/rtl) $(POWER_CASE_BENCH),+test=$$run,$$log,$(2)); \
  if ! grep -q '^BENCH \(PASS\|FAIL\)' $$log || grep -q '^BENCH FAIL: watchdog' $$log; then \
    undecided="$${undecided:-$${run}$(3) gave no verdict (exit $$rc)}"; \
  elif [ $$passed -eq 0 ]; then \
    outcome="$${outcome:+$$outcome | }$${run}$(3): $$(grep -m 1 '^BENCH FAIL' $$log | cut -c 13-)"; \
  fi; \
done
endef

$(HELD_MUTANT_DIR)/unmutated/result.txt: $(POWER_CASE_BENCH) $(POWER_PROGRAMS) FORCE
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(POWER_RTL_DIR) $(@D)/rtl
	@$(call held_runs,$(@D),,); full="$$outcome$$undecided"; \
	$(call held_runs,$(@D),-DPORTS_ONLY,_ports); \
	if [ -n "$$full$$outcome$$undecided" ]; then \
	  echo "unmutated: FAIL, $${full:-$$outcome$$undecided}" > $@; \
	else \
	  echo "unmutated: PASS, both cases with the probes and with the ports alone" > $@; \
	fi

$(HELD_MUTANT_DIR)/%/result.txt: tests/cases/held_mutants/%.patch $(POWER_CASE_BENCH) $(POWER_PROGRAMS) FORCE
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(POWER_RTL_DIR) $(@D)/rtl
	@if ! patch -s --fuzz=0 -d $(@D)/rtl -p1 < $< > $(@D)/patch.log 2>&1; then \
	  echo "mutant $*: ERROR, the patch does not apply to $(POWER_RTL_DIR)" > $@; exit 0; \
	fi; \
	$(call held_runs,$(@D),,); probes="$$outcome"; probes_undecided="$$undecided"; \
	$(call held_runs,$(@D),-DPORTS_ONLY,_ports); ports="$$outcome"; \
	if [ -n "$$probes_undecided$$undecided" ]; then \
	  echo "mutant $*: ERROR, $${probes_undecided:-$$undecided}" > $@; \
	elif [ -n "$$probes$$ports" ]; then \
	  echo "mutant $*: KILLED by $${probes:-no run with the probes} | $${ports:-both cases pass with the ports alone}" > $@; \
	else \
	  echo "mutant $*: SURVIVED, both cases pass with the probes and with the ports alone" > $@; \
	fi

.PHONY: held-mutants
held-mutants: $(HELD_MUTANT_DIR)/unmutated/result.txt $(HELD_MUTANTS:%=$(HELD_MUTANT_DIR)/%/result.txt)
	@cat $^ | tee $(HELD_MUTANT_DIR)/table.txt
	@total=$(words $(HELD_MUTANTS)); \
	killed=$$(grep -c '^mutant .*: KILLED by ' $(HELD_MUTANT_DIR)/table.txt); \
	if ! grep -q '^unmutated: PASS' $(HELD_MUTANT_DIR)/table.txt; then \
	  echo "held-mutants: FAIL, the cases fail on the unmutated RTL"; exit 1; \
	fi; \
	if [ $$killed -ne $$total ]; then \
	  echo "held-mutants: FAIL, $$((total - killed)) of $$total survived or undecided"; exit 1; \
	fi; \
	echo "held-mutants: PASS, $$total of $$total killed"
