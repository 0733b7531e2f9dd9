# ============================================================================
# status.mk : STATUS fix bench runs and mutants
# ============================================================================

STATUS_DIR  := build/status-bench
STATUS_SEED ?= 1

STATUS_MODELS = $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v \
                $(SRAMS:%=$(SRAM_DIR)/verilog/%.v)

STATUS_OPTIONS = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --timescale 1ns/1ps \
                 --seed $(STATUS_SEED) --threads 4

json_list = $(shell python3 -c 'import json; value = json.load(open("$(1)")); print(" ".join(value$(2)))')

METAL_FILES     = $(call json_list,eco/design-metal.json,["files"] + value["bench"]["files"])
ECO_METAL_FILES = $(call json_list,eco/design-eco-metal.json,["files"] + value["bench"]["files"])
METAL_BENCH     = $(call json_list,eco/design-metal.json,["bench"]["files"])
# A run is named by its plusargs less the leading +test= and the spaces, so
# that "+test=ring_regs +status" becomes ring_regs+status
json_runs = $(shell python3 -c 'import json; print(" ".join(run.removeprefix("+test=").replace(" ", "") for run in json.load(open("$(1)"))["bench"]["plusargs"]))')

METAL_TESTS     = $(call json_runs,eco/design-metal.json)
ECO_METAL_TESTS = $(call json_runs,eco/design-eco-metal.json)

# ----------------------------------------------------------------------------
# One bench run
# ----------------------------------------------------------------------------
# $(call status_sim,INCLUDE,FILES,TEST,LOG) runs one test of the bench and
# leaves its exit code in rc and its last bench verdict in verdict. A run
# passes only with exit 0 and BENCH PASS as the last verdict.
define status_sim
rc=0; \
$(SIMULATE) $(STATUS_OPTIONS) -I $(1) $(2) $(STATUS_MODELS) --top innsbruck_me_tb \
  +test=$(3) > $(4) 2>&1 || rc=$$?; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(4) | tail -n 1); \
verdict=$${verdict:-no verdict}
endef

define status_expect_pass
$(call status_sim,$(1),$(2),$(3),$(4)); \
if [ $$rc -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
  echo "$(5) $(3): $$verdict"; \
else \
  echo "$(5) $(3): FAIL, exit $$rc, $$verdict, log in $(4)"; \
  exit 1; \
fi
endef

# ----------------------------------------------------------------------------
# Every run of both fixed revisions
# ----------------------------------------------------------------------------
$(STATUS_DIR)/metal/%.txt: $(METAL_BUILD)/src/applied FORCE
	@mkdir -p $(@D)
	@$(call status_expect_pass,$(METAL_BUILD)/src/tb,$(METAL_FILES),$(subst +, +,$*),$(@:.txt=.log),base with fix) > $@ || { cat $@; exit 1; }
	@cat $@

$(STATUS_DIR)/eco_metal/%.txt: $(ECO_METAL_BUILD)/src/applied FORCE
	@mkdir -p $(@D)
	@$(call status_expect_pass,$(ECO_METAL_BUILD)/src/tb,$(ECO_METAL_FILES),$(subst +, +,$*),$(@:.txt=.log),change order with fix) > $@ || { cat $@; exit 1; }
	@cat $@

.PHONY: status-bench
status-bench: $(METAL_TESTS:%=$(STATUS_DIR)/metal/%.txt) $(ECO_METAL_TESTS:%=$(STATUS_DIR)/eco_metal/%.txt)

# ----------------------------------------------------------------------------
# Synthesized netlist of the fixed base
# ----------------------------------------------------------------------------
STATUS_NETLIST ?= $(METAL_BUILD)/synth/netlist.v

.PHONY: status-netlist
status-netlist: $(METAL_BUILD)/src/applied $(STATUS_NETLIST)
	@mkdir -p $(STATUS_DIR)/netlist
	@$(call status_expect_pass,$(METAL_BUILD)/src/tb,$(METAL_BUILD)/src/rtl/me_pkg.sv $(STATUS_NETLIST) $(METAL_BENCH),status,$(STATUS_DIR)/netlist/status.log,netlist $(STATUS_NETLIST))

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each mutant changes STATUS bit 0, or how a write of CTRL meets an
# EBREAK, in a copy of the fixed base, and the status test must fail on it.
# The unfixed mutants are the frozen RTL and the change order without the
# fix, each with the bench patch alone.
# run_only equals the fix in every reachable state, because RUN and HALTED
# are never 1 together, so its result is printed and not counted.
STATUS_MUTANTS    = $(shell python3 tests/status/mutate.py --list) unfixed unfixed_eco
STATUS_MUTANT_DIR = $(STATUS_DIR)/mutants

UNFIXED_PATCHES     := eco/status_bench.patch
UNFIXED_ECO_PATCHES := $(ECO_PATCHES) eco/status_bench.patch

$(STATUS_MUTANT_DIR)/unfixed/applied $(STATUS_MUTANT_DIR)/unfixed_eco/applied: \
    $(STATUS_MUTANT_DIR)/%/applied: $(ECO_PATCHES) eco/status_bench.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl tb model $(@D)/
	@for patch in $(if $(filter unfixed_eco,$*),$(UNFIXED_ECO_PATCHES),$(UNFIXED_PATCHES)); do \
	  patch -d $(@D) -p1 --batch --forward --no-backup-if-mismatch --quiet \
	        -i $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

$(STATUS_MUTANT_DIR)/%/applied: $(METAL_BUILD)/src/applied tests/status/mutate.py
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(METAL_BUILD)/src/rtl $(METAL_BUILD)/src/tb $(METAL_BUILD)/src/model $(@D)/
	@python3 tests/status/mutate.py $* $(METAL_BUILD)/src/rtl/me_regs.sv $(@D)/rtl/me_regs.sv
	@touch $@

.PHONY: status-mutants
status-mutants: $(STATUS_MUTANTS:%=$(STATUS_MUTANT_DIR)/%/applied)
	@missed=0; \
	for mutant in $(STATUS_MUTANTS); do \
	  folder=$(STATUS_MUTANT_DIR)/$$mutant; \
	  $(call status_sim,$$folder/tb,$(subst $(METAL_BUILD)/src,$$folder,$(METAL_FILES)),status,$$folder/status.log); \
	  if [ "$${verdict%%:*}" != "BENCH FAIL" ] && [ "$$verdict" != "BENCH PASS" ]; then \
	    echo "mutant $$mutant: ERROR, the bench did not run (exit $$rc), log in $$folder/status.log"; \
	    missed=$$((missed + 1)); \
	  elif [ $$mutant = run_only ]; then \
	    echo "mutant $$mutant: equivalent, not counted (exit $$rc, $$verdict)"; \
	  elif [ "$${verdict%%:*}" = "BENCH FAIL" ]; then \
	    echo "mutant $$mutant: caught (exit $$rc, $$verdict)"; \
	  else \
	    echo "mutant $$mutant: MISSED ($$verdict), log in $$folder/status.log"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "status-mutants: FAIL, $$missed missed or not run"; exit 1; fi; \
	echo "status-mutants: PASS, every counted mutant caught"
