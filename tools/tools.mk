# ============================================================================
# tools.mk : command lines of the project's EDA tools
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_VERSION = $(shell gatesyn --version 2>&1)

# The netlist depends on the thread count, so it is pinned and stamped
SYNTH_THREADS ?= 8

SYNTH_OPTIONS = -top $(TOP) -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) \
                -liberty "$(SYNTH_LIBS)" -lef "$(SYNTH_LEFS)" -rtl "$(RTL)" \
                -threads $(SYNTH_THREADS)

SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
             $(SYNTH_OPTIONS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(LAYOUT) script.tcl runs one layout script in batch
LAYOUT_VERSION = $(shell laypnr -version 2>&1)

LAYOUT = laypnr -no_init -no_splash -exit -threads $(THREADS)

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM_VERSION   = $(shell poppy --version 2>&1)
EQUIV_VERSION = $(shell eqcheck --version 2>&1)

# $(SIMULATE) -f files.f --top tb compiles and runs a testbench
SIMULATE = poppy sim

# $(EQUIV) --config job.yaml proves a netlist against its reference
EQUIV = eqcheck

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
.PHONY: versions
versions:
	@echo "synthesis    $(SYNTH_VERSION)"
	@echo "layout       $(LAYOUT_VERSION)"
	@echo "simulation   $(SIM_VERSION)"
	@echo "equivalence  $(EQUIV_VERSION)"
