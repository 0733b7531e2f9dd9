# ============================================================================
# equiv.mk : placed netlist proved equal to the RTL
# ============================================================================

PNR_BUILD     ?= build/innsbruck_me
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
# Reference
# ----------------------------------------------------------------------------
# The SRAM macros are read from Liberty and stay boxes, compared at their
# pins. The clock gates are kit cells with a Liberty function. scan_out is
# tied low in the RTL and driven by the chains in layout, so it is left out.
REF_OPTIONS = --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out

$(EQUIV_DIR)/ref.sha256: $(SRAM_LIBS) equiv-force
	$(call write_stamp,design.json $(RTL) $(EQUIV_LIBS),$(SYNTH_VERSION) $(REF_OPTIONS))

$(EQUIV_DIR)/in/ref.v: $(EQUIV_DIR)/ref.sha256
	@mkdir -p $(@D)
	@gatesyn ref $(REF_OPTIONS) --findings $(EQUIV_DIR)/ref.findings -o $@ $(RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }

$(EQUIV_DIR)/in/ref.v.boxes: $(EQUIV_DIR)/in/ref.v

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------
$(EQUIV_NETLIST).sha256: $(PLACE_DIR)/$(EQUIV_STAGE).odb equiv-force
	$(call write_stamp,$(PLACE_DIR)/$(EQUIV_STAGE).odb flow/write_netlist.tcl flow/settings.tcl,$(LAYOUT_VERSION))

$(EQUIV_NETLIST): $(EQUIV_NETLIST).sha256
	ME_BUILD=$(abspath $(PNR_BUILD)) ME_STAGE=$(EQUIV_STAGE) \
	  $(LAYOUT) -log $(PLACE_DIR)/$(EQUIV_STAGE).v.log flow/write_netlist.tcl > /dev/null

# Copy without scan_out: its port, declaration and the assigns from the
# chain ends. The grep fails if the writer's layout changes. The copy is
# replaced only when it differs, so a placement that gives the same netlist
# is not proved again.
$(EQUIV_DIR)/in/net.v: $(EQUIV_NETLIST)
	@mkdir -p $(@D)
	@sed -z -e 's/,\n *scan_out);/);/' \
	        -e 's/\n *scan_out,\n/\n/' \
	        -e 's/\n *output \[[0-9]*:0\] scan_out;//' \
	        -e 's/\n *assign scan_out\[[^\n]*;//g' $< > $@.new
	@! grep -q scan_out $@.new || { echo "scan_out is still in $@.new"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Job and check
# ----------------------------------------------------------------------------
# The checker refuses paths through a link (build/ is one), so the libraries
# are named by their real paths and the check runs in the real folder.
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(realpath $(EQUIV_LIBS))))

$(EQUIV_DIR)/job.yaml: tools/equiv.yaml.in $(SRAM_LIBS) equiv-force
	@mkdir -p $(@D)
	@sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	     -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Only exit 0 passes. Exit 2 (no answer) fails like a difference.
$(EQUIV_DIR)/result.txt: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes \
                         $(EQUIV_DIR)/in/net.v
	@cd "$$(realpath $(EQUIV_DIR))" || exit 1; \
	rm -f result.txt; \
	start=$$(date +%s); \
	rc=0; \
	$(EQUIV) --config job.yaml > eqcheck.out 2>&1 || rc=$$?; \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' eqcheck.out | tail -n 1); \
	verdict=$${verdict#Verdict: }; \
	line="equiv: $(EQUIV_STAGE).v against RTL $${verdict:-gave no verdict} (exit $$rc) in $$(( $$(date +%s) - start )) s"; \
	if [ $$rc -ne 0 ]; then \
	  echo "$$line"; \
	  grep -E 'diagnosis|Verdict|ERROR' eqcheck.out | sed 's/^.*\[eqcheck\] //' | cut -c1-300; \
	  echo "log in $(EQUIV_DIR)/eqcheck.out"; \
	  exit 1; \
	fi; \
	echo "$$line" > result.txt

.PHONY: equiv-reference equiv
equiv-reference: $(EQUIV_DIR)/in/ref.v

equiv: $(EQUIV_DIR)/result.txt
	@cat $<
