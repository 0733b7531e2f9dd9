# ============================================================================
# metal.mk : STATUS fix sources and synthesis
# ============================================================================

# The STATUS fix is applied to a copy of each revision: to the frozen
# sources for the base, and after the change order's patches for the change
# order. Its bench patch comes in two parts, since the change order's bench
# holds its own halt sweep, which the second part brings to the new table.
METAL_PATCHES     := eco/status_rtl.patch eco/status_bench.patch
ECO_METAL_PATCHES := $(ECO_PATCHES) $(METAL_PATCHES) eco/status_bench_eco.patch

METAL_BUILD     := build/innsbruck_me_metal
ECO_METAL_BUILD := build/innsbruck_me_eco_metal

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# $(call patched_sources,FOLDER,PATCHES) copies rtl/, tb/ and model/ into
# FOLDER/src and applies the patches in order. A patch that is missing or
# does not apply fails the target.
define patched_sources
$(1)/src/inputs.sha256: FORCE
	$$(call write_stamp,$$(ECO_BASE) $(2) eco/eco.mk eco/metal.mk,$(2))

$(1)/src/applied: $(1)/src/inputs.sha256
	@rm -rf $(1)/src/rtl $(1)/src/tb $(1)/src/model $$@
	@cp -r rtl tb model $(1)/src/
	@for patch in $(2); do \
	  echo "applying $$$$patch to $(1)/src"; \
	  patch -d $(1)/src -p1 --batch --forward --no-backup-if-mismatch \
	        -i $$(CURDIR)/$$$$patch || exit 1; \
	done
	@touch $$@
endef

$(eval $(call patched_sources,$(METAL_BUILD),$(METAL_PATCHES)))
$(eval $(call patched_sources,$(ECO_METAL_BUILD),$(ECO_METAL_PATCHES)))

.PHONY: metal-src eco-metal-src
metal-src: $(METAL_BUILD)/src/applied
eco-metal-src: $(ECO_METAL_BUILD)/src/applied

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Each fixed revision's RTL is synthesized by the project's own rule, in the
# file order of its design description
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

METAL_RTL     = $(call design_files,eco/design-metal.json)
ECO_METAL_RTL = $(call design_files,eco/design-eco-metal.json)

.PHONY: metal-synth eco-metal-synth
metal-synth: $(METAL_BUILD)/src/applied
	@$(MAKE) --no-print-directory synth BUILD=$(METAL_BUILD) RTL="$(METAL_RTL)"

eco-metal-synth: $(ECO_METAL_BUILD)/src/applied
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_METAL_BUILD) RTL="$(ECO_METAL_RTL)"
