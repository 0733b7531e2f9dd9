# ============================================================================
# rclk_walk.mk : bench runs with rclk walking through clk phases
# ============================================================================

# Read once, also when named again with -f beside a Makefile that includes it
ifndef RCLK_WALK_READ
RCLK_WALK_READ := 1

# At 10.0 ns the bench's 50 ns rclk meets clk at one phase only. A period
# that is no multiple of clk moves each rclk edge on by the remainder.
RCLK_WALK_PERIOD  ?= 50.3
RCLK_WALK_REQUEST ?= $(RCLK_WALK_PERIOD)
RCLK_WALK_CLOCK   ?= 10.0
RCLK_WALK_LEVELS  ?= base eco
RCLK_WALK_TESTS   ?=
# ring_regs raises a register access a whole number of core periods after
# RUN and reads STATUS at each cycle around the halt, which a walking rclk
# cannot keep. It runs in the locked bench at 50 ns on both grades.
RCLK_WALK_SKIP    ?= ring_regs
RCLK_WALK_SEED    ?= 1
RCLK_WALK_DIR     ?= build/rclk-walk
RCLK_WALK_TIMEOUT ?= 120

# Levels and their design descriptions. The change order's sources come
# from 'make eco-src GRADE=100' and are only read here.
RCLK_WALK_DESIGN_base := design.json
RCLK_WALK_DESIGN_eco  := eco/design-100.json
RCLK_WALK_ECO_SRC     := build/innsbruck_me_100_eco/src

# Helper and monitor
RCLK_WALK_SCRIPT  := tests/rclk/walk_bench.py
RCLK_WALK_MONITOR := tests/rclk/rclk_phase_monitor.sv

# Kit models and options
RCLK_WALK_MODELS = $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v \
                   $(SRAMS:%=$(SRAM_DIR)/verilog/%.v)

RCLK_WALK_OPTIONS = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --timescale 1ns/1ps --seed $(RCLK_WALK_SEED)

# Sub-makes read this file too when it came in by -f
RCLK_WALK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tools/rclk_walk.mk

# ----------------------------------------------------------------------------
# Runs of each level
# ----------------------------------------------------------------------------
# Runs are named after their plusargs; RCLK_WALK_TESTS keeps some of them
rclk_walk_runs = $(filter-out $(RCLK_WALK_SKIP),$(filter $(or $(RCLK_WALK_TESTS),%),$(shell python3 $(RCLK_WALK_SCRIPT) runs $(RCLK_WALK_DESIGN_$(1)))))

$(foreach level,$(RCLK_WALK_LEVELS),$(eval RCLK_WALK_RUNS_$(level) := $(if $(RCLK_WALK_DESIGN_$(level)),$(call rclk_walk_runs,$(level)))))

# Reason of a level without runs
rclk_walk_no_runs = $(if $(RCLK_WALK_DESIGN_$(1)),no runs in $(RCLK_WALK_DESIGN_$(1))$(if $(RCLK_WALK_TESTS), named $(RCLK_WALK_TESTS)),no design description for this level)

# Result files
RCLK_WALK_RESULTS = $(foreach level,$(RCLK_WALK_LEVELS),$(RCLK_WALK_RUNS_$(level):%=$(RCLK_WALK_DIR)/$(level)/%.txt))

# ----------------------------------------------------------------------------
# Bench copy
# ----------------------------------------------------------------------------
# The level's own bench with only the rclk half period changed, and the
# argument file of sources, copy, monitor and include folders
$(RCLK_WALK_DIR)/%/files.f: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@python3 $(RCLK_WALK_SCRIPT) derive $(RCLK_WALK_DESIGN_$*) --period $(RCLK_WALK_PERIOD) \
	  --monitor $(RCLK_WALK_MONITOR) --out $(@D) || \
	  { echo "rclk-walk $*: FAIL, no bench copy from '$(RCLK_WALK_DESIGN_$*)'"; exit 1; }

# The change order's sources must match the patches and frozen files they
# were made from, as their stamp in eco/eco.mk lists them
$(RCLK_WALK_DIR)/eco/files.f: rclk-walk-eco-sources

.PHONY: rclk-walk-eco-sources
rclk-walk-eco-sources:
	@test -f $(RCLK_WALK_ECO_SRC)/applied || \
	  { echo "rclk-walk eco: FAIL, no $(RCLK_WALK_ECO_SRC), run 'make eco-src GRADE=100' first"; exit 1; }
	@{ sha256sum $(ECO_INPUTS); echo '$(ECO_PATCHES)'; } | cmp -s - $(RCLK_WALK_ECO_SRC)/inputs.sha256 || \
	  { echo "rclk-walk eco: FAIL, $(RCLK_WALK_ECO_SRC) is older than its inputs, run 'make eco-src GRADE=100'"; exit 1; }

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# The result file holds one PASS or FAIL line. A run passes on exit 0,
# BENCH PASS as the last verdict, no BENCH FAIL, no error or failed
# assertion, and the monitor's PASS.
$(foreach level,$(RCLK_WALK_LEVELS),$(eval $(RCLK_WALK_RUNS_$(level):%=$(RCLK_WALK_DIR)/$(level)/%.txt): $(RCLK_WALK_DIR)/$(level)/files.f))

$(RCLK_WALK_DIR)/%.txt: FORCE
	@rm -f $@
	@log=$(@:.txt=.log); name="rclk-walk $(*D) $(*F)"; \
	bench=$$(python3 $(RCLK_WALK_SCRIPT) bench $(RCLK_WALK_DESIGN_$(*D))) && \
	plusargs=$$(python3 $(RCLK_WALK_SCRIPT) plusargs $(RCLK_WALK_DESIGN_$(*D)) $(*F)) || \
	  { echo "$$name: FAIL, no bench top or plusargs in '$(RCLK_WALK_DESIGN_$(*D))'" > $@; exit 0; }; \
	rc=0; \
	timeout $(RCLK_WALK_TIMEOUT) $(SIMULATE) $(RCLK_WALK_OPTIONS) $(RCLK_WALK_MODELS) -f $(@D)/files.f \
	  --top $${bench%% *} $$plusargs +period_ns=$(RCLK_WALK_CLOCK) +rclk_period_ns=$(RCLK_WALK_REQUEST) \
	  > $$log 2>&1 || rc=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	verdict=$${verdict:-no bench verdict}; \
	monitor=$$(grep -oE 'rclk phase: (PASS|FAIL).*' $$log | tail -n 1); \
	monitor=$${monitor:-no monitor verdict}; \
	errors=$$(grep -c '^ERROR:' $$log); \
	if [ $$rc -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log \
	   && [ $$errors -eq 0 ] && [ "$${monitor%%,*}" = "rclk phase: PASS" ]; then \
	  echo "$$name: PASS, $${monitor#rclk phase: PASS, }" > $@; \
	else \
	  [ $$rc -eq 124 ] && rc="124 (stopped after $(RCLK_WALK_TIMEOUT) s)"; \
	  { echo "$$name: FAIL, exit $$rc, $$verdict, $$errors error messages, $$monitor, log in $$log"; \
	    grep -m 4 '^BENCH FAIL' $$log | sed 's/^/    /'; \
	    grep -E '^rclk phase: .*(not visited|off the|too few|not checked)' $$log | sed 's/^/    /'; } > $@; \
	fi

.PHONY: rclk-walk-runs
rclk-walk-runs: $(RCLK_WALK_RESULTS)

# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------
# Every run of both levels at the 100 MHz core period, side by side under
# make -j. A run that could not start is listed as failed.
.PHONY: rclk-walk
rclk-walk:
	@rm -f $(RCLK_WALK_RESULTS)
	@start=$$(date +%s); \
	$(RCLK_WALK_MAKE) -k rclk-walk-runs || true; \
	status=0; runs=0; \
	$(foreach level,$(RCLK_WALK_LEVELS),\
	  $(if $(RCLK_WALK_RUNS_$(level)),,\
	    echo "rclk-walk $(level): FAIL, $(call rclk_walk_no_runs,$(level))"; status=1;) \
	  $(foreach run,$(RCLK_WALK_RUNS_$(level)),\
	    runs=$$((runs + 1)); \
	    if [ -s $(RCLK_WALK_DIR)/$(level)/$(run).txt ]; then \
	      cat $(RCLK_WALK_DIR)/$(level)/$(run).txt; \
	      grep -q '^rclk-walk [^ ]* [^ ]*: PASS' $(RCLK_WALK_DIR)/$(level)/$(run).txt || status=1; \
	    else \
	      echo "rclk-walk $(level) $(run): FAIL, did not run"; status=1; \
	    fi;)) \
	first=$(firstword $(RCLK_WALK_RESULTS:.txt=.log)); \
	[ -f "$$first" ] && grep -m 1 '^rclk phase: bins' $$first | sed "s|^rclk phase|$$first|"; \
	if [ $$status -ne 0 ]; then \
	  echo "rclk-walk: FAIL, rclk $(RCLK_WALK_PERIOD) ns against clk $(RCLK_WALK_CLOCK) ns"; exit 1; \
	fi; \
	$(if $(RCLK_WALK_SKIP),echo "rclk-walk: $(RCLK_WALK_SKIP) left out as it needs rclk a whole multiple of the core period";) \
	echo "rclk-walk: PASS, $$runs runs on $(RCLK_WALK_LEVELS), rclk $(RCLK_WALK_PERIOD) ns against clk $(RCLK_WALK_CLOCK) ns, $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail once on an input made to break it
# Bad runs of one test
RCLK_WALK_BAD_DIR   := build/rclk-walk-bad
RCLK_WALK_BAD_LEVEL ?= base
RCLK_WALK_BAD_TEST  ?= workload

# $(call rclk_walk_fails,TARGET,FOLDER,PERIOD,REQUEST,MUST,MUST_NOT,CAUSE,RESULT)
# runs one test with rclk at PERIOD judged against REQUEST. It passes when
# the bench passed and the run failed on a line with MUST and none with
# MUST_NOT, and prints RESULT.
define rclk_walk_fails
	@rm -rf $(RCLK_WALK_BAD_DIR)/$(2) && mkdir -p $(RCLK_WALK_BAD_DIR)/$(2)
	@$(RCLK_WALK_MAKE) rclk-walk-runs RCLK_WALK_DIR=$(RCLK_WALK_BAD_DIR)/$(2) RCLK_WALK_PERIOD=$(3) \
	  RCLK_WALK_REQUEST=$(4) RCLK_WALK_LEVELS=$(RCLK_WALK_BAD_LEVEL) RCLK_WALK_TESTS=$(RCLK_WALK_BAD_TEST) \
	  > $(RCLK_WALK_BAD_DIR)/$(2)/make.log 2>&1 || true
	@result=$(RCLK_WALK_BAD_DIR)/$(2)/$(RCLK_WALK_BAD_LEVEL)/$(RCLK_WALK_BAD_TEST).txt; \
	log=$${result%.txt}.log; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -n 1); \
	found=$$(grep -m 1 '$(5)' $$log 2>/dev/null); \
	if ! [ -s $$result ] || grep -q ': PASS' $$result || [ "$$verdict" != "BENCH PASS" ] || [ -z "$$found" ] \
	   || grep -q '$(6)' $$log; then \
	  echo "$(1): FAIL, the run did not fail on $(7) alone ($${verdict:-no bench verdict}), log in $$log"; \
	  cat $$result $(RCLK_WALK_BAD_DIR)/$(2)/make.log 2>/dev/null | head -n 12; \
	  exit 1; \
	fi; \
	head -n 1 $$result; \
	echo "  $$found"; \
	echo "$(1): PASS, $(8)"
endef

# 50.0 ns is a multiple of clk: the bench passes, the monitor must fail on
# the bins that no edge reached
.PHONY: rclk-walk-bad rclk-walk-period-bad
rclk-walk-bad:
	$(call rclk_walk_fails,rclk-walk-bad,phase,50.0,50.0,not visited,off the,unvisited bins,rclk at 50.0 ns stayed at one phase of clk and failed as it must)

# A copy at 50.3 ns judged against 50.4 ns, 0.2% off, must fail the period
# check with every bin visited
rclk-walk-period-bad:
	$(call rclk_walk_fails,rclk-walk-period-bad,period,50.3,50.4,periods off the requested,not visited,its period,a 50.3 ns rclk judged against 50.4 ns failed as it must)

# Bench copies without the rclk block, and with two of them, must stop
# the derivation
.PHONY: rclk-walk-derive-bad
rclk-walk-derive-bad:
	@rm -rf $(RCLK_WALK_BAD_DIR)/derive && mkdir -p $(RCLK_WALK_BAD_DIR)/derive
	@bench=$$(python3 $(RCLK_WALK_SCRIPT) bench $(RCLK_WALK_DESIGN_base)) || exit 1; \
	bench=$${bench#* }; \
	sed 's/^\( *#\)25\.0;/\120.0;/' $$bench > $(RCLK_WALK_BAD_DIR)/derive/other_period.sv; \
	cat $$bench $$bench > $(RCLK_WALK_BAD_DIR)/derive/two_blocks.sv; \
	status=0; \
	for copy in other_period two_blocks; do \
	  if python3 $(RCLK_WALK_SCRIPT) derive $(RCLK_WALK_DESIGN_base) --period 50.3 --monitor $(RCLK_WALK_MONITOR) \
	       --bench $(RCLK_WALK_BAD_DIR)/derive/$$copy.sv --out $(RCLK_WALK_BAD_DIR)/derive/$$copy \
	       > $(RCLK_WALK_BAD_DIR)/derive/$$copy.log 2>&1; then \
	    echo "rclk-walk-derive-bad $$copy: FAIL, the copy was derived"; status=1; \
	  else \
	    echo "rclk-walk-derive-bad $$copy: PASS, $$(grep -m 1 ERROR $(RCLK_WALK_BAD_DIR)/derive/$$copy.log)"; \
	  fi; \
	done; \
	exit $$status

endif
