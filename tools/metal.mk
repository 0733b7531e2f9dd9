# ============================================================================
# metal.mk : metal-only change layout, proof and checks
# ============================================================================

# Each fixed revision is laid out on the finished layout of its start. The
# sources and synthesis of both are in eco/metal.mk. A hand-made edit list
# in METAL_EDIT_LIST or ECO_METAL_EDIT_LIST replaces the generated one.
METAL_THREADS ?= 4
METAL_LAYOUT  := laypnr -no_init -no_splash -exit -threads $(METAL_THREADS)

METAL_BASE     ?= build/innsbruck_me
ECO_METAL_BASE ?= $(ECO_BUILD)
METAL_OUT      ?= $(METAL_BUILD)
ECO_METAL_OUT  ?= $(ECO_METAL_BUILD)
METAL_EDIT_LIST     ?=
ECO_METAL_EDIT_LIST ?=

# Starts built in this checkout are brought up to date first
METAL_BASE_FINAL     = $(if $(filter $(METAL_BASE),$(PNR_BUILD)),$(FINAL_DIR)/final.odb)
ECO_METAL_BASE_FINAL = $(if $(filter $(ECO_METAL_BASE),$(ECO_BUILD)),$(ECO_FINAL_DIR)/final.odb)

METAL_LIBS      = $(SLOW_LIB) $(SRAM_LIBS)
METAL_COMMON    = tools/layout_hooks.tcl flow/settings.tcl flow/route_settings.tcl \
                  $(GRADE_SDCS)
METAL_PATCH_OPTIONS = --hold scan_en=0 --skip-ports "scan_out*"

# ----------------------------------------------------------------------------
# Rules of one fixed revision
# ----------------------------------------------------------------------------
# $(eval $(call metal_revision,NAME,PREFIX)) makes the targets NAME-edits,
# NAME-final, NAME-gds, NAME-check, NAME-check-bad, NAME-timing,
# NAME-record, NAME-scan-shift and NAME-reset-x from these settings:
#   PREFIX_BASE        build folder of the finished start
#   PREFIX_BASE_FINAL  the start's final.odb where this checkout builds it
#   PREFIX_OUT         build folder of the layout outputs
#   PREFIX_BUILD       build folder of the sources and synthesis
#   PREFIX_RTL         RTL files of the fixed revision
#   PREFIX_EDIT_LIST   hand-made edit list, or empty
define metal_revision
$(1)_env   = ME_BUILD=$$(abspath $$($(2)_OUT)) ME_BASE=$$(abspath $$($(2)_BASE)) \
             ME_NETLIST=$$(abspath $$($(2)_BUILD)/synth/netlist.v) ME_THREADS=$$(METAL_THREADS) \
             ME_LAYOUT_HOOKS=$$(abspath tools/layout_hooks.tcl) \
             ME_METAL_EDITS=$$(abspath $$($(2)_OUT)/metal/edits.tcl) \
             ME_METAL_NETS=$$(abspath $$($(2)_OUT)/metal/changed_nets.txt)

# Edit list
$(1)_edit_inputs = $$(if $$($(2)_EDIT_LIST),$$($(2)_EDIT_LIST), \
                     $$($(2)_BASE)/final/final.v $$($(2)_BASE)/final/final.def $$($(2)_BUILD)/synth/netlist.v \
                     flow/metal_patch.py flow/eco_patch.py $$(METAL_LIBS)) flow/metal_edits.py

$$($(2)_OUT)/metal/edits.sha256: FORCE $$(if $$($(2)_EDIT_LIST),,$(1)-synth $$($(2)_BASE_FINAL))
	$$(call write_stamp,$$($(1)_edit_inputs),$$(METAL_PATCH_OPTIONS))

$$($(2)_OUT)/metal/edits.tcl: $$($(2)_OUT)/metal/edits.sha256
	@echo "edit list of $(1), log in $$(@D)/edits.log"
	@if [ -n "$$($(2)_EDIT_LIST)" ]; then \
	  echo "hand-made edit list $$($(2)_EDIT_LIST)"; \
	  cp $$($(2)_EDIT_LIST) $$(@D)/edits.json; \
	else \
	  python3 flow/metal_patch.py --base $$($(2)_BASE)/final/final.v --base-def $$($(2)_BASE)/final/final.def \
	    --new $$($(2)_BUILD)/synth/netlist.v --liberty $$(METAL_LIBS) $$(METAL_PATCH_OPTIONS) \
	    --out $$(@D)/edits.json --log $$(@D)/patch.log > $$(@D)/edits.log 2>&1 \
	    || { tail -n 20 $$(@D)/edits.log; exit 1; }; \
	fi
	@python3 flow/metal_edits.py --edits $$(@D)/edits.json --out $$@ > $$(@D)/edits.txt \
	  || { cat $$(@D)/edits.txt; exit 1; }
	@cat $$(@D)/edits.txt

.PHONY: $(1)-edits
$(1)-edits: $$($(2)_OUT)/metal/edits.tcl

# Layout: edits on the start, routing of the changed nets alone, their
# wiring joined to the start's database, then the finishing script, whose
# fill step finds no free site
$(1)_route_inputs = $$($(2)_BASE)/final/final.odb $$($(2)_OUT)/metal/edits.tcl flow/metal_eco.tcl \
                    flow/metal_def.py $$(METAL_COMMON)
$(1)_final_inputs = $$($(2)_OUT)/route/8_route.odb flow/finish.tcl flow/skew_report.tcl $$(METAL_COMMON)
$(1)_gds_inputs   = $$($(2)_OUT)/final/final.def flow/gds.py $$(PLATFORM_SKY130)/sky130hd.lyt \
                    $$(GDS_LEFS) $$(GDS_CELLS)

$$($(2)_OUT)/route/8_route.sha256: $$($(2)_OUT)/metal/edits.tcl FORCE
	$$(call write_stamp,$$($(1)_route_inputs),$$(METAL_LAYOUT))

$$($(2)_OUT)/final/final.sha256: $$($(2)_OUT)/route/8_route.odb FORCE
	$$(call write_stamp,$$($(1)_final_inputs),$$(METAL_LAYOUT))

$$($(2)_OUT)/final/final_gds.sha256: $$($(2)_OUT)/final/final.odb FORCE
	$$(call write_stamp,$$($(1)_gds_inputs),$$(PYTHON_EXE))

$$($(2)_OUT)/route/8_route.odb: $$($(2)_OUT)/route/8_route.sha256
	@mkdir -p $$($(2)_OUT)/metal
	@for step in edit route; do \
	  echo "metal step $$$$step of $(1), log in $$($(2)_OUT)/metal/$$$$step.log"; \
	  $$($(1)_env) ME_METAL_STEP=$$$$step $$(METAL_LAYOUT) -log $$($(2)_OUT)/metal/$$$$step.log flow/metal_eco.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $$($(2)_OUT)/metal/$$$$step.log; exit 1; }; \
	done
	@python3 flow/metal_def.py wires --routed $$($(2)_OUT)/metal/routed.def --nets $$($(2)_OUT)/metal/changed_nets.txt \
	  --out $$($(2)_OUT)/metal/wires.tcl > $$($(2)_OUT)/metal/nets.txt || { cat $$($(2)_OUT)/metal/nets.txt; exit 1; }
	@echo "metal step join of $(1), log in $$($(2)_OUT)/metal/join.log"
	@$$($(1)_env) ME_METAL_STEP=join $$(METAL_LAYOUT) -log $$($(2)_OUT)/metal/join.log flow/metal_eco.tcl \
	  > /dev/null 2>&1 || { tail -n 20 $$($(2)_OUT)/metal/join.log; exit 1; }
	@grep -h '^Metal:' $$($(2)_OUT)/metal/edit.log $$($(2)_OUT)/metal/route.log | sed 's/^Metal: //'
	@cat $$($(2)_OUT)/metal/nets.txt

$$($(2)_OUT)/final/final.odb: $$($(2)_OUT)/final/final.sha256
	@echo "finishing $(1), log in $$(@D)/final.log"
	@$$($(1)_env) $$(METAL_LAYOUT) -log $$(@D)/final.log flow/finish.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $$(@D)/final.log; exit 1; }
	@grep -E '^(Router|Antenna) violations' $$(@D)/reports.txt
	@grep 'Placed [0-9]* filler' $$(@D)/final.log

$$($(2)_OUT)/final/final.def $$($(2)_OUT)/final/final.v: $$($(2)_OUT)/final/final.odb

$$($(2)_OUT)/final/final.gds: $$($(2)_OUT)/final/final_gds.sha256
	$$(PYTHON_EXE) flow/gds.py --def $$($(2)_OUT)/final/final.def --top $$(TOP) \
	  --tech $$(PLATFORM_SKY130)/sky130hd.lyt --lef $$(GDS_LEFS) --gds $$(GDS_CELLS) --out $$@

.PHONY: $(1)-final $(1)-gds
$(1)-final: $$($(2)_OUT)/final/final.odb
$(1)-gds:   $$($(2)_OUT)/final/final.gds

# Held nets, cells, pins and special wiring against the start, and the
# macros and power grid by the change order's frozen check. The changed
# nets must match the routing session's wiring.
$(1)_compare = python3 flow/metal_def.py compare --base $$($(2)_BASE)/final/final.def \
               --nets $$($(2)_OUT)/metal/changed_nets.txt --new-nets $$($(2)_OUT)/metal/new_nets.txt \
               --routed $$($(2)_OUT)/metal/routed.def --def
$(1)_frozen  = python3 tests/eco/check_frozen.py --base $$($(2)_BASE)/final/final.def \
               --macros '$$(ECO_CHECK_MACROS)' --count $$(ECO_MACRO_COUNT) --def

.PHONY: $(1)-check $(1)-check-bad
$(1)-check: $$($(2)_OUT)/final/final.def
	@status=0; \
	$$($(1)_compare) $$< || status=1; \
	$$($(1)_frozen) $$< || status=1; \
	exit $$$$status

# Copies with one held net's wire or one fill cell moved by one track must
# each fail the comparison, on that damage
$(1)-check-bad: $$($(2)_OUT)/final/final.def
	@for damage in net:'^FAIL: net .* differs from the base' fill:'^FAIL: text before NETS differs'; do \
	  copy=$$($(2)_OUT)/metal/bad_$$$${damage%%:*}.def; \
	  python3 flow/metal_def.py damage --def $$< --nets $$($(2)_OUT)/metal/changed_nets.txt \
	    --move $$$${damage%%:*} --out $$$$copy || exit 1; \
	  if $$($(1)_compare) $$$$copy > $$$$copy.log 2>&1; then \
	    echo "$(1)-check-bad: FAIL, the check passed $$$$copy"; exit 1; \
	  elif ! grep -q "$$$${damage#*:}" $$$$copy.log; then \
	    cat $$$$copy.log; echo "$(1)-check-bad: FAIL, the check failed on $$$$copy for another reason"; exit 1; \
	  fi; \
	  grep '^FAIL' $$$$copy.log; \
	  echo "$(1)-check-bad: PASS, the check failed on $$$$copy as it must"; \
	done

# Slack through the changed nets and rewired pins, on the start and on
# the fix
$$($(2)_OUT)/final/timing.txt: $$($(2)_OUT)/final/final.odb $$($(2)_BASE)/final/final.odb flow/metal_eco.tcl
	@$$($(1)_env) ME_BUILD=$$(abspath $$($(2)_BASE)) ME_METAL_STEP=timing \
	  ME_REPORT=$$(abspath $$(@D)/timing_base.txt) \
	  $$(METAL_LAYOUT) -log $$(@D)/timing_base.log flow/metal_eco.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $$(@D)/timing_base.log; exit 1; }
	@$$($(1)_env) ME_METAL_STEP=timing ME_REPORT=$$(abspath $$@) \
	  $$(METAL_LAYOUT) -log $$(@D)/timing.log flow/metal_eco.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $$(@D)/timing.log; exit 1; }

.PHONY: $(1)-timing $(1)-record
$(1)-timing: $$($(2)_OUT)/final/timing.txt
	@echo "Start"; cat $$($(2)_OUT)/final/timing_base.txt
	@echo "Fixed"; cat $$<

# Inputs of the run record
$(1)-record: $$($(2)_OUT)/final/timing.txt
	@cat $$($(2)_OUT)/metal/edits.txt
	@sed -n '/^Spare cells used/,/^wrote/p' $$($(2)_OUT)/metal/join.log | grep -v '^wrote'
	@grep -h '^Metal:' $$($(2)_OUT)/metal/edit.log $$($(2)_OUT)/metal/route.log | sed 's/^Metal: //'
	@cat $$($(2)_OUT)/metal/nets.txt
	@grep -E '^(Router|Antenna) violations' $$($(2)_OUT)/final/reports.txt
	@echo "Start"; cat $$($(2)_OUT)/final/timing_base.txt
	@echo "Fixed"; cat $$<

# Scan shift on the final netlist, reset from X on the fixed RTL and its
# synthesized netlist
$(1)_sim_vars = BUILD=$$($(2)_BUILD) PNR_BUILD=$$(PNR_BUILD) BASE_BUILD=$$(BASE_BUILD) RTL="$$($(2)_RTL)" SIM_DIR=$$($(2)_OUT)/sim

.PHONY: $(1)-scan-shift $(1)-reset-x
$(1)-scan-shift: $$($(2)_OUT)/final/final.v
	@$$(MAKE) --no-print-directory scan-shift $$($(1)_sim_vars) SCAN_NETLIST=$$($(2)_OUT)/final/final.v

$(1)-reset-x: $$($(2)_BUILD)/src/applied
	@$$(MAKE) --no-print-directory reset-x $$($(1)_sim_vars)
endef

$(eval $(call metal_revision,metal,METAL))
$(eval $(call metal_revision,eco-metal,ECO_METAL))

# ----------------------------------------------------------------------------
# Gate enable trial
# ----------------------------------------------------------------------------
# A scratch revision of a finished base whose one edit takes the enable of
# TRIAL_GATE through a spare nor2 and inverter of the nearest cluster, the
# second input on its low tie, so the logic stays the base's. Sign-off's
# slack check then times the gating check at the gate through the new
# wiring. The base is only read, and never rebuilt from here.
TRIAL_GATE       ?= u_tracker.u_best_gate.u_cell
GATE_TRIAL_BASE  ?= build/innsbruck_me
GATE_TRIAL_OUT   ?= build/innsbruck_me_gate_trial
GATE_TRIAL_BUILD  = $(GATE_TRIAL_BASE)
GATE_TRIAL_RTL    = $(RTL)
GATE_TRIAL_BASE_FINAL =
GATE_TRIAL_EDIT_LIST  = $(GATE_TRIAL_OUT)/trial/edits.json

$(eval $(call metal_revision,gate-trial,GATE_TRIAL))

$(GATE_TRIAL_OUT)/trial/inputs.sha256: $(SRAM_LIBS) FORCE
	$(call write_stamp,$(GATE_TRIAL_BASE)/final/final.v $(GATE_TRIAL_BASE)/final/final.def \
	  flow/metal_trial.py flow/metal_patch.py flow/eco_patch.py $(METAL_LIBS),$(TRIAL_GATE))

$(GATE_TRIAL_EDIT_LIST): $(GATE_TRIAL_OUT)/trial/inputs.sha256
	python3 flow/metal_trial.py --base $(GATE_TRIAL_BASE)/final/final.v \
	  --base-def $(GATE_TRIAL_BASE)/final/final.def --liberty $(METAL_LIBS) --gate $(TRIAL_GATE) --out $@

$(GATE_TRIAL_OUT)/metal/edits.sha256: $(GATE_TRIAL_EDIT_LIST)

# Sign-off's slack check on the trial, then its rows for the gate's enable
# in each mode and corner, of which there must be some
GATE_TRIAL_SIGNOFF = build/signoff/gate-trial

.PHONY: gate-trial-slack
gate-trial-slack: $(GATE_TRIAL_OUT)/final/final.odb
	@status=0; \
	signoff run signoff/innsbruck_me.toml -D build=$(GATE_TRIAL_OUT) --only slack \
	  -j $(METAL_THREADS) --out $(GATE_TRIAL_SIGNOFF) || status=1; \
	awk -F'\t' -v pin='$(TRIAL_GATE)/GATE' \
	  '$$1 == "slack" && $$6 == pin { count = split(FILENAME, part, "/"); rows++; \
	     printf "%-22s %-6s %10.3f ns from %s\n", part[count - 2] "/" part[count - 1], $$3, $$5, $$7 } \
	   END { if (!rows) { print "FAIL: no slack row for " pin; exit 1 } }' \
	  $(GATE_TRIAL_SIGNOFF)/timing/*/*/sta.tsv || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# As for the change order: final.v against the fixed RTL, with the scan_out
# port buffers' outputs left open
METAL_EQUIV_DIR       = $(METAL_OUT)/equiv
METAL_EQUIV_DESIGN    = eco/design-metal.json
METAL_EQUIV_SOURCES   = $(METAL_RTL)
METAL_EQUIV_LIBS      = $(METAL_LIBS)
METAL_EQUIV_NETLIST   = $(METAL_OUT)/final/final.v
METAL_EQUIV_NEEDS     = $(SRAM_LIBS) $(METAL_BUILD)/src/applied
METAL_EQUIV_NET_EDITS = $(ECO_EQUIV_NET_EDITS)
METAL_EQUIV_LABEL     = metal-equiv: final.v against the fixed RTL

$(eval $(call equiv_rules,METAL_EQUIV))

ECO_METAL_EQUIV_DIR       = $(ECO_METAL_OUT)/equiv
ECO_METAL_EQUIV_DESIGN    = eco/design-eco-metal.json
ECO_METAL_EQUIV_SOURCES   = $(ECO_METAL_RTL)
ECO_METAL_EQUIV_LIBS      = $(METAL_LIBS)
ECO_METAL_EQUIV_NETLIST   = $(ECO_METAL_OUT)/final/final.v
ECO_METAL_EQUIV_NEEDS     = $(SRAM_LIBS) $(ECO_METAL_BUILD)/src/applied
ECO_METAL_EQUIV_NET_EDITS = $(ECO_EQUIV_NET_EDITS)
ECO_METAL_EQUIV_LABEL     = eco-metal-equiv: final.v against the fixed change order RTL

$(eval $(call equiv_rules,ECO_METAL_EQUIV))

.PHONY: metal-equiv eco-metal-equiv
metal-equiv: $(METAL_EQUIV_DIR)/result.txt
	@cat $<

eco-metal-equiv: $(ECO_METAL_EQUIV_DIR)/result.txt
	@cat $<
