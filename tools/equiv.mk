# ============================================================================
# equiv.mk : layout netlists proved equal to the RTL
# ============================================================================

PNR_BUILD     ?= $(BUILD)
PLACE_DIR     ?= $(PNR_BUILD)/place
EQUIV_DIR     ?= $(PNR_BUILD)/equiv
EQUIV_STAGE   ?= 5_place
EQUIV_BUDGET  ?= 900
EQUIV_THREADS ?= 4

EQUIV_NETLIST := $(PLACE_DIR)/$(EQUIV_STAGE).v
EQUIV_LIBS     = $(SLOW_LIB) $(SRAM_LIBS)

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv-force
equiv-force:

# ----------------------------------------------------------------------------
# Rules of one proof
# ----------------------------------------------------------------------------
# $(eval $(call equiv_rules,NAME)) makes the reference, the netlist copy,
# the job and the result in NAME_DIR. The other settings of a proof:
#   NAME_DESIGN     design description
#   NAME_SOURCES    RTL files
#   NAME_LIBS       Liberty files
#   NAME_NETLIST    netlist to prove
#   NAME_NEEDS      further prerequisites of the stamp and the job
#   NAME_NET_EDITS  further sed expressions for the netlist copy
#   NAME_LABEL      start of the result line

# The SRAM macros are read from Liberty and stay boxes, compared at their
# pins. The clock gates are kit cells with a Liberty function. scan_out is
# tied low in the RTL and driven by the chains in layout, so it is left out.
equiv_ref_options = --top $(TOP) $(addprefix --lib ,$(1)) --remove-port scan_out

# The checker refuses paths through a link (build/ is one), so the libraries
# are named by their real paths and the check runs in the real folder.
equiv_liberty = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(realpath $(1))))

# Only exit 0 passes. Exit 2 (no answer) fails like a difference.
define equiv_run
@cd "$$(realpath $(@D))" || exit 1; \
rm -f result.txt; \
start=$$(date +%s); \
rc=0; \
$(EQUIV) --config job.yaml > eqcheck.out 2>&1 || rc=$$?; \
verdict=$$(grep -o 'Verdict: [A-Z-]*' eqcheck.out | tail -n 1); \
verdict=$${verdict#Verdict: }; \
line="$(1) $${verdict:-gave no verdict} (exit $$rc) in $$(( $$(date +%s) - start )) s"; \
if [ $$rc -ne 0 ]; then \
  echo "$$line"; \
  grep -E 'diagnosis|Verdict|ERROR' eqcheck.out | sed 's/^.*\[eqcheck\] //' | cut -c1-300; \
  echo "log in $(@D)/eqcheck.out"; \
  exit 1; \
fi; \
echo "$$line" > result.txt
endef

define equiv_rules
$$($(1)_DIR)/ref.sha256: $$($(1)_NEEDS) equiv-force
	$$(call write_stamp,$$($(1)_DESIGN) $$($(1)_SOURCES) $$($(1)_LIBS),$$(SYNTH_VERSION) $$(call equiv_ref_options,$$($(1)_LIBS)))

$$($(1)_DIR)/in/ref.v: $$($(1)_DIR)/ref.sha256
	@mkdir -p $$(@D)
	@gatesyn ref $$(call equiv_ref_options,$$($(1)_LIBS)) --findings $$($(1)_DIR)/ref.findings -o $$@ $$($(1)_SOURCES) \
	  > $$($(1)_DIR)/ref.log 2>&1 || { tail -n 20 $$($(1)_DIR)/ref.log; exit 1; }

$$($(1)_DIR)/in/ref.v.boxes: $$($(1)_DIR)/in/ref.v

# Copy without scan_out: its port, declaration and the assigns from the
# chain ends. The grep fails if the writer's layout changes. The copy is
# replaced only when it differs, so a layout that gives the same netlist
# is not proved again.
$$($(1)_DIR)/in/net.v: $$($(1)_NETLIST)
	@mkdir -p $$(@D)
	@sed -z -e 's/,\n *scan_out);/);/' \
	        -e 's/\n *scan_out,\n/\n/' \
	        -e 's/\n *output \[[0-9]*:0\] scan_out;//' \
	        -e 's/\n *assign scan_out\[[^\n]*;//g' $$(if $$($(1)_NET_EDITS),$$($(1)_NET_EDITS) )$$< > $$@.new
	@! grep -q scan_out $$@.new || { echo "scan_out is still in $$@.new"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_DIR)/job.yaml: tools/equiv.yaml.in $$($(1)_NEEDS) equiv-force
	@mkdir -p $$(@D)
	@sed -e 's|@TOP@|$$(TOP)|' -e "s|@LIBERTY@|$$(call equiv_liberty,$$($(1)_LIBS))|" \
	     -e 's|@THREADS@|$$(EQUIV_THREADS)|' -e 's|@BUDGET@|$$(EQUIV_BUDGET)|' $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_DIR)/result.txt: $$($(1)_DIR)/job.yaml $$($(1)_DIR)/in/ref.v $$($(1)_DIR)/in/ref.v.boxes \
                         $$($(1)_DIR)/in/net.v
	$$(call equiv_run,$$($(1)_LABEL))
endef

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------
$(EQUIV_NETLIST).sha256: $(PLACE_DIR)/$(EQUIV_STAGE).odb equiv-force
	$(call write_stamp,$(PLACE_DIR)/$(EQUIV_STAGE).odb flow/write_netlist.tcl flow/settings.tcl,$(LAYOUT_VERSION))

$(EQUIV_NETLIST): $(EQUIV_NETLIST).sha256
	ME_BUILD=$(abspath $(PNR_BUILD)) ME_STAGE=$(EQUIV_STAGE) \
	  $(LAYOUT) -log $(PLACE_DIR)/$(EQUIV_STAGE).v.log flow/write_netlist.tcl > /dev/null

# ----------------------------------------------------------------------------
# Base proof
# ----------------------------------------------------------------------------
EQUIV_DESIGN    = design.json
EQUIV_SOURCES   = $(RTL)
EQUIV_NEEDS     = $(SRAM_LIBS)
EQUIV_NET_EDITS =
EQUIV_LABEL     = equiv: $(EQUIV_STAGE).v against RTL

$(eval $(call equiv_rules,EQUIV))

.PHONY: equiv-reference equiv
equiv-reference: $(EQUIV_DIR)/in/ref.v

equiv: $(EQUIV_DIR)/result.txt
	@cat $<
