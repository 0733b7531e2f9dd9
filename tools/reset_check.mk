# ============================================================================
# reset_check.mk : core reset assertion timing of a finished layout
# ============================================================================

# RESET_CHECK_DIR names the layout folder, which holds final.odb,
# final_slow.spef and final_fast.spef. Reports go to the reports folder
# beside it, or to RESET_CHECK_REPORTS.
RESET_CHECK_DIR     ?= $(FINAL_DIR)
RESET_CHECK_REPORTS ?= $(dir $(patsubst %/,%,$(RESET_CHECK_DIR)))reports
RESET_CHECK_THREADS ?= 4
RESET_BAD_DIR       ?= $(PNR_BUILD)/check/reset_timing_bad
RESET_BAD_GATE      ?= u_tracker.u_best_gate.u_cell
RESET_BAD_CELLS     ?= 8

RESET_LAYOUT := laypnr -no_init -no_splash -exit -threads $(RESET_CHECK_THREADS)
RESET_ENV     = ME_BUILD=$(abspath $(PNR_BUILD)) ME_THREADS=$(RESET_CHECK_THREADS) \
                ME_RESET_LAYOUT=$(abspath $(RESET_CHECK_DIR)) ME_RESET_REPORTS=$(abspath $(RESET_CHECK_REPORTS))
RESET_TABLE   = $(RESET_CHECK_REPORTS)/reset_timing.txt

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Each corner runs in a session of its own. A session that ends without its
# table fails the check.
.PHONY: check-reset-timing
check-reset-timing: $(RESET_CHECK_DIR)/final.odb
	@mkdir -p $(RESET_CHECK_REPORTS)
	@status=0; \
	rm -f $(RESET_TABLE) $(RESET_CHECK_REPORTS)/reset_timing_slow.txt $(RESET_CHECK_REPORTS)/reset_timing_fast.txt; \
	for corner in slow fast; do \
	  part=$(RESET_CHECK_REPORTS)/reset_timing_$$corner.txt; \
	  $(RESET_ENV) ME_RESET_CORNER=$$corner $(RESET_LAYOUT) -log $(RESET_CHECK_REPORTS)/reset_timing_$$corner.log \
	    flow/check_reset_timing.tcl > /dev/null 2>&1 || status=1; \
	  if grep -q "^Reset timing, $$corner corner: " $$part 2>/dev/null; then \
	    cat $$part >> $(RESET_TABLE); \
	    ! grep -q '^FAIL' $$part || status=1; \
	  else \
	    echo "FAIL: the $$corner session ended without its table, log in $(RESET_CHECK_REPORTS)/reset_timing_$$corner.log" \
	      >> $(RESET_TABLE); \
	    status=1; \
	  fi; \
	  echo >> $(RESET_TABLE); \
	done; \
	corners="$$(sed -n 's/^Reset timing, //p' $(RESET_TABLE) | paste -sd ';' - | sed 's/;/; /g')"; \
	corners="$${corners:-no corner table}"; \
	verdict=$$([ $$status = 0 ] && echo PASS || echo FAIL); \
	echo "check-reset-timing: $$verdict on $(RESET_CHECK_DIR), $$corners" >> $(RESET_TABLE); \
	cat $(RESET_TABLE); \
	echo "table and worst failing paths in $(RESET_CHECK_REPORTS)"; \
	exit $$status

# The change order and both STATUS fixes
.PHONY: eco-check-reset-timing metal-check-reset-timing eco-metal-check-reset-timing
eco-check-reset-timing:
	@$(MAKE) --no-print-directory check-reset-timing RESET_CHECK_DIR=$(ECO_FINAL_DIR)

metal-check-reset-timing:
	@$(MAKE) --no-print-directory check-reset-timing RESET_CHECK_DIR=$(METAL_OUT)/final

eco-metal-check-reset-timing:
	@$(MAKE) --no-print-directory check-reset-timing RESET_CHECK_DIR=$(ECO_METAL_OUT)/final

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------
# A copy of the layout in which the reset input of one gate enable's last
# cell arrives through a chain of delay cells must fail at the slow corner,
# on that enable alone. The copy shares the layout's parasitics, and the
# chain's own nets go without.
RESET_BAD_LOG = $(RESET_BAD_DIR)/check.log

.PHONY: check-reset-timing-bad
check-reset-timing-bad: $(RESET_CHECK_DIR)/final.odb
	@mkdir -p $(RESET_BAD_DIR)
	@$(RESET_ENV) ME_RESET_BAD=$(abspath $(RESET_BAD_DIR)) ME_RESET_BAD_GATE=$(RESET_BAD_GATE) \
	  ME_RESET_BAD_CELLS=$(RESET_BAD_CELLS) $(RESET_LAYOUT) -log $(RESET_BAD_DIR)/damage.log \
	  tests/reset/slow_reset_enable.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(RESET_BAD_DIR)/damage.log; echo "check-reset-timing-bad: FAIL, no damaged copy"; exit 1; }
	@grep '^Damage:' $(RESET_BAD_DIR)/damage.log
	@for corner in slow fast; do \
	  ln -sfn $(abspath $(RESET_CHECK_DIR))/final_$$corner.spef $(RESET_BAD_DIR)/final_$$corner.spef; \
	done
	@if $(MAKE) --no-print-directory check-reset-timing RESET_CHECK_DIR=$(RESET_BAD_DIR) \
	    RESET_CHECK_REPORTS=$(RESET_BAD_DIR)/reports > $(RESET_BAD_LOG) 2>&1; then \
	  echo "check-reset-timing-bad: FAIL, the check passed $(RESET_BAD_DIR)/final.odb"; exit 1; \
	elif ! grep -q '^FAIL: gate enables from the synchronizer, slow setup: 1 of [0-9]* endpoints below zero, .* at $(RESET_BAD_GATE)/GATE$$' \
	       $(RESET_BAD_LOG) || \
	     grep '^FAIL' $(RESET_BAD_LOG) | grep -qv ': 1 of [0-9]* endpoints below zero, .* at $(RESET_BAD_GATE)/GATE$$'; then \
	  cat $(RESET_BAD_LOG); echo "check-reset-timing-bad: FAIL, the check did not fail on $(RESET_BAD_GATE)/GATE alone"; exit 1; \
	fi; \
	grep '^FAIL' $(RESET_BAD_LOG); \
	echo "check-reset-timing-bad: PASS, the check failed on $(RESET_BAD_DIR)/final.odb as it must"
