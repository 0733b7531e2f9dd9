# ============================================================================
# spares.mk : spare cell checks on damaged layout copies
# ============================================================================

SPARES_CHECK_DEF   ?= $(PLACE_DIR)/5_place.def
SPARES_CHECK_DIR   ?= $(PNR_BUILD)/check
SPARES_BAD_CLUSTER ?= spare_0
SPARSE_SIZE        := $(shell sed -n 's/^set fp(sparse_size) *//p' flow/settings.tcl)

# A copy of the DEF with one whole cluster moved into the low-density area
# must fail, on that cluster and on nothing else.
SPARES_BAD_DEF = $(SPARES_CHECK_DIR)/bad_spares.def

.PHONY: check-floorplan-bad
check-floorplan-bad: $(SPARES_CHECK_DEF)
	@mkdir -p $(SPARES_CHECK_DIR)
	@python3 tests/spares/move_cluster.py --def $< --cluster $(SPARES_BAD_CLUSTER) \
	  --area-size $(SPARSE_SIZE) --out $(SPARES_BAD_DEF)
	@if $(PNR_ENV) ME_CHECK_DEF=$(abspath $(SPARES_BAD_DEF)) $(LAYOUT_READ) flow/check_floorplan.tcl \
	    > $(SPARES_BAD_DEF).log 2>&1; then \
	  echo "check-floorplan-bad: FAIL, the check passed $(SPARES_BAD_DEF)"; exit 1; \
	elif ! grep -q '^FAIL: $(SPARES_BAD_CLUSTER): .* low-density area' $(SPARES_BAD_DEF).log; then \
	  cat $(SPARES_BAD_DEF).log; echo "check-floorplan-bad: FAIL, the check missed the cluster in the low-density area"; exit 1; \
	elif grep '^FAIL' $(SPARES_BAD_DEF).log | grep -qv '^FAIL: $(SPARES_BAD_CLUSTER): '; then \
	  grep '^FAIL' $(SPARES_BAD_DEF).log; echo "check-floorplan-bad: FAIL, the check failed on $(SPARES_BAD_DEF) for another reason"; exit 1; \
	fi; \
	grep '^FAIL' $(SPARES_BAD_DEF).log; \
	echo "check-floorplan-bad: PASS, the check failed on $(SPARES_BAD_DEF) as it must"

# A copy of the DEF with one register-port spare flop moved onto the output
# of a clock gate must fail, on that flop alone.
SPARES_BAD_FLOP    ?= spare_rclk_dff_0
SPARES_GATED_DEF    = $(SPARES_CHECK_DIR)/bad_spare_clock.def

.PHONY: check-floorplan-gated-bad
check-floorplan-gated-bad: $(SPARES_CHECK_DEF)
	@mkdir -p $(SPARES_CHECK_DIR)
	@python3 tests/eco/gate_clock_pin.py --def $< --flop $(SPARES_BAD_FLOP) --out $(SPARES_GATED_DEF)
	@if $(PNR_ENV) ME_CHECK_DEF=$(abspath $(SPARES_GATED_DEF)) $(LAYOUT_READ) flow/check_floorplan.tcl \
	    > $(SPARES_GATED_DEF).log 2>&1; then \
	  echo "check-floorplan-gated-bad: FAIL, the check passed $(SPARES_GATED_DEF)"; exit 1; \
	elif ! grep -q '^FAIL: spare flop $(SPARES_BAD_FLOP) sits on a gated clock leaf' $(SPARES_GATED_DEF).log; then \
	  cat $(SPARES_GATED_DEF).log; echo "check-floorplan-gated-bad: FAIL, the check missed the gated spare flop"; exit 1; \
	elif grep '^FAIL' $(SPARES_GATED_DEF).log | grep -qv '^FAIL: spare flop $(SPARES_BAD_FLOP) '; then \
	  grep '^FAIL' $(SPARES_GATED_DEF).log; echo "check-floorplan-gated-bad: FAIL, the check failed on $(SPARES_GATED_DEF) for another reason"; exit 1; \
	fi; \
	grep '^FAIL' $(SPARES_GATED_DEF).log; \
	echo "check-floorplan-gated-bad: PASS, the check failed on $(SPARES_GATED_DEF) as it must"

# A copy of the routed DEF with one trunk cell moved into the change order's
# area must fail, on that cell alone. The DEF is read as it stands and is
# not a prerequisite, so that the check never starts a layout stage.
TRUNK_CHECK_DEF ?= $(PNR_BUILD)/final/final.def
TRUNK_BAD_CELL  ?= clk_trunk_root_west
TRUNK_BAD_DEF    = $(SPARES_CHECK_DIR)/bad_trunk.def
TRUNK_BAD_LINE   = ^FAIL: trunk cell $(TRUNK_BAD_CELL) at .* of the change order's area

.PHONY: check-floorplan-trunk-bad
check-floorplan-trunk-bad:
	@test -f $(TRUNK_CHECK_DEF) || { echo "check-floorplan-trunk-bad: FAIL, no layout $(TRUNK_CHECK_DEF)"; exit 1; }
	@mkdir -p $(SPARES_CHECK_DIR)
	@python3 tests/clock/trunk_into_keepout.py --def $(TRUNK_CHECK_DEF) --cell $(TRUNK_BAD_CELL) \
	  --area-size $(SPARSE_SIZE) --out $(TRUNK_BAD_DEF)
	@if $(PNR_ENV) ME_CHECK_DEF=$(abspath $(TRUNK_BAD_DEF)) $(LAYOUT_READ) flow/check_floorplan.tcl \
	    > $(TRUNK_BAD_DEF).log 2>&1; then \
	  echo "check-floorplan-trunk-bad: FAIL, the check passed $(TRUNK_BAD_DEF)"; exit 1; \
	elif ! grep -q "$(TRUNK_BAD_LINE)" $(TRUNK_BAD_DEF).log; then \
	  cat $(TRUNK_BAD_DEF).log; echo "check-floorplan-trunk-bad: FAIL, the check missed $(TRUNK_BAD_CELL) in the change order's area"; exit 1; \
	elif grep '^FAIL' $(TRUNK_BAD_DEF).log | grep -qv "$(TRUNK_BAD_LINE)"; then \
	  grep '^FAIL' $(TRUNK_BAD_DEF).log; echo "check-floorplan-trunk-bad: FAIL, the check failed on $(TRUNK_BAD_DEF) for another reason"; exit 1; \
	fi; \
	grep '^FAIL' $(TRUNK_BAD_DEF).log; \
	echo "check-floorplan-trunk-bad: PASS, the check failed on $(TRUNK_BAD_DEF) as it must"
