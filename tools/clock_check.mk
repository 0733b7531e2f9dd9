# ============================================================================
# clock_check.mk : clk tree report and check of a finished layout
# ============================================================================

# CLOCK_BUILD names the revision folder, as SKEW_BUILD does, and the report
# reads what stands there and builds nothing. The base's trunk and taps are
# also held to the plan, recomputed from its placed database; CLOCK_BASE
# says whether CLOCK_BUILD is such a base. CLOCK_DEF reads a DEF in place of
# the finished database, and CLOCK_LOG_DIR takes every output, so that a
# read-only folder can be checked.
CLOCK_BUILD   ?= $(PNR_BUILD)
CLOCK_BASE    ?= $(if $(filter $(abspath $(PNR_BUILD)),$(abspath $(CLOCK_BUILD))),1,0)
CLOCK_LOG_DIR ?= $(CLOCK_BUILD)/check/clock
CLOCK_REPORT   = $(CLOCK_LOG_DIR)/clock_report.log
CLOCK_LAYOUT_FILE = $(if $(CLOCK_DEF),$(CLOCK_DEF),$(CLOCK_BUILD)/final/final.odb)

# The corner and plan sessions run side by side, each on CLOCK_THREADS
# threads, and a session that hangs is stopped after CLOCK_TIMEOUT seconds
CLOCK_THREADS ?= 1
CLOCK_TIMEOUT ?= 1200
CLOCK_LAYOUT   = timeout $(CLOCK_TIMEOUT) $(subst -threads $(ROUTE_THREADS),-threads $(CLOCK_THREADS),$(ROUTE_LAYOUT))
CLOCK_ENV      = ME_BUILD=$(abspath $(CLOCK_BUILD)) ME_THREADS=$(CLOCK_THREADS) \
                 ME_LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) ME_CLOCK_DIR=$(abspath $(CLOCK_LOG_DIR)) \
                 ME_CLOCK_BASE=$(CLOCK_BASE) ME_SDC=$(abspath $(CLOCK_LOG_DIR))/func$(GRADE_SUFFIX).sdc \
                 $(if $(CLOCK_DEF),ME_CLOCK_DEF=$(abspath $(CLOCK_DEF)))

# Insertion is taken on an ideal edge at the clk pin, as for the integration
# notes, so the constraints are read without their set_driving_cell lines.
# Each session's file is removed first, so that a session that dies leaves
# nothing behind for the report to read.
define clock_sessions
	@mkdir -p $(CLOCK_LOG_DIR)
	@if [ ! -f $(CLOCK_LAYOUT_FILE) ]; then echo "FAIL: no finished layout at $(CLOCK_LAYOUT_FILE)"; exit 1; fi
	@rm -f $(addprefix $(CLOCK_LOG_DIR)/,clock_ss.txt clock_ff.txt clock_plan.txt clock_report.log)
	@for file in func.sdc common.tcl $(if $(GRADE),func$(GRADE_SUFFIX).sdc); do sed '/set_driving_cell/d' constraints/$$file > $(CLOCK_LOG_DIR)/$$file; done
	@for corner in ss ff; do \
	  $(CLOCK_ENV) ME_CLOCK_STEP=corner ME_CLOCK_CORNER=$$corner $(CLOCK_LAYOUT) flow/clock_report.tcl \
	    > $(CLOCK_LOG_DIR)/clock_$$corner.log 2>&1 & \
	done; \
	if [ "$(CLOCK_BASE)" = 1 ]; then \
	  $(CLOCK_ENV) ME_CLOCK_STEP=plan $(CLOCK_LAYOUT) flow/clock_report.tcl > $(CLOCK_LOG_DIR)/clock_plan.log 2>&1 & \
	fi; \
	wait; \
	grep -h '^FAIL' $(CLOCK_LOG_DIR)/clock_ss.log $(CLOCK_LOG_DIR)/clock_ff.log \
	  $(if $(filter 1,$(CLOCK_BASE)),$(CLOCK_LOG_DIR)/clock_plan.log); true
endef

.PHONY: clock-report check-clock-tree check-clock-tree-bad

# The report alone, which fails only where it cannot judge
clock-report:
	$(clock_sessions)
	@$(CLOCK_ENV) ME_CLOCK_STEP=report $(CLOCK_LAYOUT) flow/clock_report.tcl > $(CLOCK_REPORT) 2>&1; status=$$?; \
	sed -n '/^Clock tree of clk/,$$p' $(CLOCK_REPORT) | grep -v '^\['; \
	if [ $$status -ne 0 ] || ! grep -q '^Clock tree check:' $(CLOCK_REPORT); then \
	  grep -q '^FAIL' $(CLOCK_REPORT) || { tail -n 20 $(CLOCK_REPORT); \
	    echo "FAIL: the clock report of $(CLOCK_BUILD) did not finish, log in $(CLOCK_REPORT)"; }; \
	  exit 1; \
	fi

# The check fails with a FAIL: line on each limit that is exceeded, on each
# trunk or tap cell of the base off its plan, and on anything it cannot
# judge
check-clock-tree:
	$(clock_sessions)
	@$(CLOCK_ENV) ME_CLOCK_STEP=report ME_CLOCK_CHECK=1 $(CLOCK_LAYOUT) flow/clock_report.tcl > $(CLOCK_REPORT) 2>&1; \
	status=$$?; \
	sed -n '/^Clock tree of clk/,$$p' $(CLOCK_REPORT) | grep -v '^\['; \
	if [ $$status -ne 0 ] || ! grep -q '^Clock tree check: within the limits' $(CLOCK_REPORT); then \
	  grep -q '^FAIL' $(CLOCK_REPORT) || { tail -n 20 $(CLOCK_REPORT); \
	    echo "FAIL: the clock check of $(CLOCK_BUILD) did not finish, log in $(CLOCK_REPORT)"; }; \
	  exit 1; \
	fi; \
	echo "check-clock-tree: PASS on $(CLOCK_BUILD)"

# A copy of the base's DEF with one trunk cell moved must fail, on that
# cell alone
CLOCK_BAD_CELL  ?= clk_trunk_root_west
CLOCK_BAD_SHIFT ?= 20
CLOCK_BAD_DIR   ?= $(CLOCK_BUILD)/check/clock_bad
CLOCK_BAD_DEF    = $(CLOCK_BAD_DIR)/bad_clock_trunk.def

check-clock-tree-bad:
	@mkdir -p $(CLOCK_BAD_DIR)
	@if [ "$(CLOCK_BASE)" != 1 ]; then \
	  echo "check-clock-tree-bad: FAIL, $(CLOCK_BUILD) is no base, so its trunk is not held to a plan"; exit 1; \
	fi
	@python3 tests/clock/move_trunk_cell.py --def $(CLOCK_BUILD)/final/final.def --cell $(CLOCK_BAD_CELL) \
	  --shift $(CLOCK_BAD_SHIFT) --out $(CLOCK_BAD_DEF)
	@if $(MAKE) --no-print-directory check-clock-tree CLOCK_BUILD=$(CLOCK_BUILD) CLOCK_BASE=1 \
	    CLOCK_DEF=$(CLOCK_BAD_DEF) CLOCK_LOG_DIR=$(CLOCK_BAD_DIR) > $(CLOCK_BAD_DEF).out 2>&1; then \
	  cat $(CLOCK_BAD_DEF).out; echo "check-clock-tree-bad: FAIL, the check passed $(CLOCK_BAD_DEF)"; exit 1; \
	elif ! grep -q '^FAIL: $(CLOCK_BAD_CELL) at .* from its planned' $(CLOCK_BAD_DEF).out; then \
	  cat $(CLOCK_BAD_DEF).out; echo "check-clock-tree-bad: FAIL, the check missed the moved $(CLOCK_BAD_CELL)"; exit 1; \
	elif grep '^FAIL' $(CLOCK_BAD_DEF).out | grep -qv '^FAIL: $(CLOCK_BAD_CELL) '; then \
	  grep '^FAIL' $(CLOCK_BAD_DEF).out; \
	  echo "check-clock-tree-bad: FAIL, the check failed on $(CLOCK_BAD_DEF) for another reason"; exit 1; \
	fi; \
	grep '^FAIL' $(CLOCK_BAD_DEF).out; \
	echo "check-clock-tree-bad: PASS, the check failed on $(CLOCK_BAD_DEF) as it must"
