# ============================================================================
# spares.mk : spare cell checks on damaged layout copies
# ============================================================================

SPARES_CHECK_DEF   ?= $(PLACE_DIR)/5_place.def
SPARES_CHECK_DIR   ?= $(PNR_BUILD)/check
SPARES_BAD_CLUSTER ?= spare_0
SPARSE_SIZE        := $(shell sed -n 's/^set fp(sparse_size) *//p' flow/settings.tcl)

# ----------------------------------------------------------------------------
# Floorplan check on a damaged copy
# ----------------------------------------------------------------------------
# $(call floorplan_fails,PREFIX) runs the check on PREFIX_DEF, which must
# fail with a line that matches PREFIX_FAIL and with no FAIL line outside
# PREFIX_OWN. Both patterns carry their shell quotes. PREFIX_MISSED names
# what the check missed where the line is not there.
define floorplan_fails
	@if $(PNR_ENV) ME_CHECK_DEF=$(abspath $($(1)_DEF)) $(LAYOUT_READ) flow/check_floorplan.tcl \
	    > $($(1)_DEF).log 2>&1; then \
	  echo "$@: FAIL, the check passed $($(1)_DEF)"; exit 1; \
	elif ! grep -q $($(1)_FAIL) $($(1)_DEF).log; then \
	  cat $($(1)_DEF).log; echo "$@: FAIL, the check missed $($(1)_MISSED)"; exit 1; \
	elif grep '^FAIL' $($(1)_DEF).log | grep -qv $($(1)_OWN); then \
	  grep '^FAIL' $($(1)_DEF).log; echo "$@: FAIL, the check failed on $($(1)_DEF) for another reason"; exit 1; \
	fi; \
	grep '^FAIL' $($(1)_DEF).log; \
	echo "$@: PASS, the check failed on $($(1)_DEF) as it must"
endef

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

# A copy of the DEF with one whole cluster moved into the low-density area
# must fail, on that cluster and on nothing else.
SPARES_BAD_DEF      = $(SPARES_CHECK_DIR)/bad_spares.def
SPARES_BAD_FAIL     = '^FAIL: $(SPARES_BAD_CLUSTER): .* low-density area'
SPARES_BAD_OWN      = '^FAIL: $(SPARES_BAD_CLUSTER): '
SPARES_BAD_MISSED   = the cluster in the low-density area

.PHONY: check-floorplan-bad
check-floorplan-bad: $(SPARES_CHECK_DEF)
	@mkdir -p $(SPARES_CHECK_DIR)
	@python3 tests/spares/move_cluster.py --def $< --cluster $(SPARES_BAD_CLUSTER) \
	  --area-size $(SPARSE_SIZE) --out $(SPARES_BAD_DEF)
	$(call floorplan_fails,SPARES_BAD)

# A copy of the DEF with one register-port spare flop moved onto the output
# of a clock gate must fail, on that flop alone.
SPARES_BAD_FLOP    ?= spare_rclk_dff_0
SPARES_GATED_DEF    = $(SPARES_CHECK_DIR)/bad_spare_clock.def
SPARES_GATED_FAIL   = '^FAIL: spare flop $(SPARES_BAD_FLOP) sits on a gated clock leaf'
SPARES_GATED_OWN    = '^FAIL: spare flop $(SPARES_BAD_FLOP) '
SPARES_GATED_MISSED = the gated spare flop

.PHONY: check-floorplan-gated-bad
check-floorplan-gated-bad: $(SPARES_CHECK_DEF)
	@mkdir -p $(SPARES_CHECK_DIR)
	@python3 tests/eco/gate_clock_pin.py --def $< --flop $(SPARES_BAD_FLOP) --out $(SPARES_GATED_DEF)
	$(call floorplan_fails,SPARES_GATED)

# A copy of the routed DEF with one trunk cell moved into the change order's
# area must fail, on that cell alone. The DEF is read as it stands and is
# not a prerequisite, so that the check never starts a layout stage.
TRUNK_CHECK_DEF ?= $(PNR_BUILD)/final/final.def
TRUNK_BAD_CELL  ?= clk_trunk_root_west
TRUNK_BAD_DEF    = $(SPARES_CHECK_DIR)/bad_trunk.def
TRUNK_BAD_LINE   = ^FAIL: trunk cell $(TRUNK_BAD_CELL) at .* of the change order's area
TRUNK_BAD_FAIL   = "$(TRUNK_BAD_LINE)"
TRUNK_BAD_OWN    = "$(TRUNK_BAD_LINE)"
TRUNK_BAD_MISSED = $(TRUNK_BAD_CELL) in the change order's area

.PHONY: check-floorplan-trunk-bad
check-floorplan-trunk-bad:
	@test -f $(TRUNK_CHECK_DEF) || { echo "check-floorplan-trunk-bad: FAIL, no layout $(TRUNK_CHECK_DEF)"; exit 1; }
	@mkdir -p $(SPARES_CHECK_DIR)
	@python3 tests/clock/trunk_into_keepout.py --def $(TRUNK_CHECK_DEF) --cell $(TRUNK_BAD_CELL) \
	  --area-size $(SPARSE_SIZE) --out $(TRUNK_BAD_DEF)
	$(call floorplan_fails,TRUNK_BAD)
