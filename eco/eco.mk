# ============================================================================
# eco.mk : change order sources and synthesis
# ============================================================================

ECO_BUILD   := build/innsbruck_me$(GRADE_TAG)_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen rtl/, tb/ and model/ are copied and the patches applied in the
# order listed. A patch that is missing or does not apply fails the target.
ECO_BASE   = $(sort $(wildcard rtl/* tb/* model/*))
ECO_INPUTS = $(ECO_BASE) $(ECO_PATCHES) eco/eco.mk

$(ECO_SRC)/inputs.sha256: FORCE
	$(call write_stamp,$(ECO_INPUTS),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $@
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch \
	        -i $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The project's own synthesis rule runs on the patched copies, in the file
# order of the change order's design description
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design$(GRADE_SUFFIX).json"))["files"]))')

.PHONY: eco-synth
eco-synth: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"
