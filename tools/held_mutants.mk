# ============================================================================
# held_mutants.mk : mutants of the core's stall behind a held S1 read
# ============================================================================

# The runs come from power_tests.mk. Each patch in tests/cases/held_mutants
# undoes one line of the mend in a copy of the RTL. The mutant is killed
# when a case fails on the copy, built with the probes inside the design or
# with the ports alone. A run without a verdict, or stopped by the watchdog,
# leaves the mutant undecided. The unmutated copy must pass every run.
#
# A mutant that survives every run is synthesized and proved against the
# unmutated RTL with the rules of equiv.mk. It passes only when the proof
# does; a difference, a time-out or no verdict fails the target. best_take
# passes so: sad_hold comes only with S1 valid, which keeps sad_busy and so
# ex_best_wait at 1, and the term that the patch removes never counts.
HELD_MUTANTS     = $(basename $(notdir $(wildcard tests/cases/held_mutants/*.patch)))
HELD_MUTANT_DIR  = $(POWER_DIR)/held-mutants
HELD_MUTANT_RUNS = held_sad held_sad_effects ebreak_drain
HELD_BAD_MUTANT  = res_push

# $(call held_copy,FOLDER,PATCH) copies the RTL into FOLDER/rtl and applies
# PATCH; it fails when the patch does not apply exactly
define held_copy
{ rm -rf $(1) && mkdir -p $(1) && cp -r $(POWER_RTL_DIR) $(1)/rtl && \
  patch -s --fuzz=0 -d $(1)/rtl -p1 < $(2) > $(1)/patch.log 2>&1; }
endef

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

# ----------------------------------------------------------------------------
# Proof of a survivor
# ----------------------------------------------------------------------------
# The checker takes word-level cells on the golden side only and refuses a
# reference as the candidate, so the mutant is synthesized by the project's
# rule and its netlist is proved against the unmutated RTL. The netlist
# names scan_out inside a line of its port list and drives it from port
# buffers, so both are cut from the copy. HELD_PROOF names the mutant's
# folder in HELD_MUTANT_DIR; held_proof sets it in a nested make.
HELD_PROOF          ?=
HELD_PROOF_DIR       = $(HELD_MUTANT_DIR)/$(HELD_PROOF)/proof
HELD_PROOF_DESIGN    = design.json
HELD_PROOF_SOURCES   = $(call power_rtl,$(POWER_RTL_DIR))
HELD_PROOF_LIBS      = $(EQUIV_LIBS)
HELD_PROOF_NETLIST   = $(HELD_MUTANT_DIR)/$(HELD_PROOF)/synth/netlist.v
HELD_PROOF_NEEDS     = $(SRAM_LIBS)
HELD_PROOF_NET_EDITS = $(ECO_EQUIV_NET_EDITS) -e 's/ scan_out,//'
HELD_PROOF_LABEL     = $(HELD_PROOF):

$(eval $(call equiv_rules,HELD_PROOF))

$(HELD_MUTANT_DIR)/%/synth/netlist.v: FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(HELD_MUTANT_DIR)/$* RTL="$(call power_rtl,$(HELD_MUTANT_DIR)/$*/rtl)"

# $(call held_proof,FOLDER) synthesizes and proves FOLDER in HELD_MUTANT_DIR.
# It sets proof to the checker's exit code, empty where synthesis or the
# checker stopped without one, and seconds to the checker's time. The whole
# step is stopped ten minutes after the checker's own budget.
define held_proof
folder=$(HELD_MUTANT_DIR)/$(1); rc=0; \
timeout $$(( $(EQUIV_BUDGET) + 600 )) $(MAKE) --no-print-directory HELD_PROOF=$(1) $$folder/proof/result.txt \
  > $$folder/proof.log 2>&1 || rc=$$?; \
line=$$(grep -h -m 1 '^$(1): .* (exit [0-9]*) in [0-9]* s$$' $$folder/proof/result.txt $$folder/proof.log 2>/dev/null | head -n 1); \
proof=$$(echo "$$line" | sed -n 's/.* (exit \([0-9]*\)) in [0-9]* s$$/\1/p'); \
seconds=$$(echo "$$line" | sed -n 's/.* in \([0-9]*\) s$$/\1/p'); \
if [ "$$proof" = 0 ] && [ $$rc -ne 0 ]; then proof=""; fi
endef

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
$(HELD_MUTANT_DIR)/unmutated/result.txt: $(POWER_CASE_BENCH) $(POWER_PROGRAMS) FORCE
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(POWER_RTL_DIR) $(@D)/rtl
	@$(call held_runs,$(@D),,); full="$$outcome$$undecided"; \
	$(call held_runs,$(@D),-DPORTS_ONLY,_ports); \
	if [ -n "$$full$$outcome$$undecided" ]; then \
	  echo "unmutated: FAIL, $${full:-$$outcome$$undecided}" > $@; \
	else \
	  echo "unmutated: PASS, every case with the probes and with the ports alone" > $@; \
	fi

$(HELD_MUTANT_DIR)/%/result.txt: tests/cases/held_mutants/%.patch $(POWER_CASE_BENCH) $(POWER_PROGRAMS) FORCE
	@if ! $(call held_copy,$(@D),$<); then \
	  echo "mutant $*: ERROR, the patch does not apply to $(POWER_RTL_DIR)" > $@; exit 0; \
	fi; \
	$(call held_runs,$(@D),,); probes="$$outcome"; probes_undecided="$$undecided"; \
	$(call held_runs,$(@D),-DPORTS_ONLY,_ports); ports="$$outcome"; \
	if [ -n "$$probes_undecided$$undecided" ]; then \
	  echo "mutant $*: ERROR, $${probes_undecided:-$$undecided}" > $@; \
	elif [ -n "$$probes$$ports" ]; then \
	  echo "mutant $*: KILLED by $${probes:-no run with the probes} | $${ports:-every case passes with the ports alone}" > $@; \
	else \
	  $(call held_proof,$*); \
	  if [ "$$proof" = 0 ]; then \
	    echo "mutant $*: EQUIVALENT, proved equal to the unmutated RTL by the equivalence checker in $$seconds s" > $@; \
	  elif [ "$$proof" = 1 ]; then \
	    echo "mutant $*: SURVIVED, every case passes and the equivalence checker finds a difference, log in $(@D)/proof/eqcheck.out" > $@; \
	  else \
	    echo "mutant $*: ERROR, every case passes and the proof gave no verdict (exit $${proof:-none}, make $$rc), log in $(@D)/proof.log" > $@; \
	  fi; \
	fi

.PHONY: held-mutants
held-mutants: $(HELD_MUTANT_DIR)/unmutated/result.txt $(HELD_MUTANTS:%=$(HELD_MUTANT_DIR)/%/result.txt)
	@cat $^ | tee $(HELD_MUTANT_DIR)/table.txt
	@total=$(words $(HELD_MUTANTS)); \
	killed=$$(grep -c '^mutant .*: KILLED by ' $(HELD_MUTANT_DIR)/table.txt); \
	equivalent=$$(grep -c '^mutant .*: EQUIVALENT, ' $(HELD_MUTANT_DIR)/table.txt); \
	if ! grep -q '^unmutated: PASS' $(HELD_MUTANT_DIR)/table.txt; then \
	  echo "held-mutants: FAIL, the cases fail on the unmutated RTL"; exit 1; \
	fi; \
	if [ $$((killed + equivalent)) -ne $$total ]; then \
	  echo "held-mutants: FAIL, $$((total - killed - equivalent)) of $$total survived or undecided"; exit 1; \
	fi; \
	echo "held-mutants: PASS, $$killed killed, $$equivalent proved equivalent of $$total"

# ----------------------------------------------------------------------------
# Bad input of the proof
# ----------------------------------------------------------------------------
# The same proof on a mutant that the cases kill must find a difference
.PHONY: held-mutants-equiv-bad
held-mutants-equiv-bad: tests/cases/held_mutants/$(HELD_BAD_MUTANT).patch
	@$(call held_copy,$(HELD_MUTANT_DIR)/equiv-bad,$<) || \
	  { echo "held-mutants-equiv-bad: FAIL, $(HELD_BAD_MUTANT).patch does not apply"; exit 1; }
	@$(call held_proof,equiv-bad); \
	if [ "$$proof" != 1 ]; then \
	  echo "held-mutants-equiv-bad: FAIL, no difference found in $(HELD_BAD_MUTANT) (exit $${proof:-none}, make $$rc), log in $$folder/proof.log"; \
	  exit 1; \
	fi; \
	echo "held-mutants-equiv-bad: PASS, the equivalence checker found the difference of $(HELD_BAD_MUTANT) in $$seconds s"
