#==============================================================================
# narrow_lp.mk : next stepping, revision 1.2 with the low-power changes in the
#                narrowed outline
#==============================================================================

NLP          := focus_est_narrow_lp
NLP_DIR      := $(BUILD)/nlp
NLP_TREE     := $(NLP_DIR)/tree
NLP_SYNTH_DIR := $(NLP_DIR)/synth
NLP_NETLIST  := $(NLP_SYNTH_DIR)/focus_est.v
NLP_SDC      := $(NLP_SYNTH_DIR)/focus_est.sdc
NLP_DESIGN   := $(NLP_DIR)/design.json
NLP_GATED    := $(NLP_DIR)/gated.v

# Revision 1.2's patch and then the line buffer patch, both unchanged, apply
# to a copy of the frozen tree, and never to the checkout
NLP_PATCHES   := $(ECO_PATCH) $(LP_PATCH)
NLP_FROZEN    := $(ECO_FROZEN)
NLP_RTL_FILES := $(addprefix $(NLP_TREE)/,$(RTL_FILES))
NLP_BENCH     := $(NLP_TREE)/tb/focus_model.sv $(NLP_TREE)/tb/focus_est_tb.sv

# Synthesis takes the low-power revision's gate rules. NLP_SYNTH_WORDS are
# the level's own words of the synthesis script (tools/synth.tcl).
NLP_SYNTH_WORDS ?= SYNTH_GOAL=area

.PHONY: nlp nlp-tree nlp-lint nlp-bench nlp-synth nlp-placed nlp-equiv

nlp: $(BUILD)/$(NLP)/final.odb $(BUILD)/$(NLP)/eco_slack.txt
nlp-synth: $(NLP_NETLIST) $(NLP_SDC)
nlp-placed: $(BUILD)/$(NLP)/place_detail.odb

#------------------------------------------------------------------------------
# Merged tree
#------------------------------------------------------------------------------

nlp-tree: $(NLP_TREE)/design.json

$(STAMPS)/nlp-tree: FORCE
	$(call content_stamp,$(NLP_FROZEN) $(NLP_PATCHES),)

$(NLP_TREE)/design.json: $(STAMPS)/nlp-tree
	rm -rf $(NLP_TREE)
	mkdir -p $(NLP_TREE)
	cp --parents $(NLP_FROZEN) $(NLP_TREE)/
	for patch in $(NLP_PATCHES); do \
	  patch -d $(NLP_TREE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done

# Sign-off reads the merged RTL, revision 1.2's bench, model and specification
# through a design file of its own
$(NLP_DESIGN): $(NLP_TREE)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py $< $(NLP_TREE) $@

nlp-lint: $(NLP_TREE)/design.json
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -DFUNCTIONAL --top-module focus_est \
	  scripts/lint.vlt $(NLP_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)

# Revision 1.2's bench on the merged RTL, run from the tree's design file
nlp-bench: $(NLP_TREE)/design.json
	cd $(NLP_TREE) && tclsh $(CURDIR)/scripts/bench.tcl $(CURDIR)/$(NLP_DIR)/bench \
	  $(SRAM_MODELS) $(abspath $(CELL_MODELS))

#------------------------------------------------------------------------------
# Synthesis with register clock gates
#------------------------------------------------------------------------------

$(STAMPS)/nlp-synth: $(NLP_TREE)/design.json $(LP_SYNTH_SDC) FORCE
	$(call content_stamp,$(NLP_RTL_FILES) tools/synth.tcl $(LP_SYNTH_SDC),PREDICTOR_TAPS=$(PREDICTOR_TAPS) CLOCK_GATE_BITS=$(LP_GATE_BITS) CLOCK_GATE_EXCEPT=$(LP_GATE_EXCEPT) $(NLP_SYNTH_WORDS))

$(NLP_NETLIST): SYNTH_DIR := $(NLP_SYNTH_DIR)
$(NLP_NETLIST): $(STAMPS)/nlp-synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(NLP_SYNTH_WORDS) CLOCK_GATE_BITS=$(LP_GATE_BITS) CLOCK_GATE_EXCEPT='$(LP_GATE_EXCEPT)' SYNTH_SDC=$(LP_SYNTH_SDC) \
	  SYNTH_DIR=$(SYNTH_DIR) PREDICTOR_TAPS=$(PREDICTOR_TAPS) RTL_FILES="$(NLP_RTL_FILES)" \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_EXCERPT) $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/messages.txt
	tclsh scripts/cell_report.tcl $@ $(SLOW_CELLS) > $(SYNTH_DIR)/cells.txt
	cat $(SYNTH_DIR)/cells.txt

# Scan enable onto the inferred gates, as in the low-power revision
$(STAMPS)/nlp-gated: $(NLP_NETLIST) FORCE
	$(call content_stamp,$(NLP_NETLIST) scripts/gate_test_enable.py,)

$(NLP_GATED): $(STAMPS)/nlp-gated
	python3 scripts/gate_test_enable.py $(NLP_NETLIST) $@ | tee $(NLP_DIR)/gate_test_enable.txt

# The layout's constraints count the port delays from revision 1.2's clock
# arrival as well as the level's own, and add the gates' placement margin
$(STAMPS)/nlp-sdc: FORCE
	$(call content_stamp,sdc/base_mean.sdc sdc/rev12_mean.sdc sdc/flow.sdc sdc/common.sdc sdc/gate_setup.sdc,)

$(NLP_SDC): $(STAMPS)/nlp-sdc $(NLP_NETLIST)
	cat sdc/base_mean.sdc sdc/rev12_mean.sdc > $@.next
	sed -e '/^source .*common\.sdc\]$$/r sdc/common.sdc' -e '/^source .*common\.sdc\]$$/d' sdc/flow.sdc >> $@.next
	cat sdc/gate_setup.sdc >> $@.next
	mv $@.next $@

#------------------------------------------------------------------------------
# Layout in the narrowed outline
#------------------------------------------------------------------------------

# The level takes the narrowed outline, SRAM column and pins from the base
# floorplan's files, as the narrowed revision does, and places, stitches and
# repairs its own netlist
OUTLINE_$(NLP)          := narrow
NETLIST_$(NLP)          := $(NLP_GATED)
FLOORPLAN_INPUTS_$(NLP)  = $(addprefix $(BASE_LAYOUT)/,outline.csv macros.csv pins_west.txt pins_north.txt pins_east.txt pins_south.txt)
STITCH_INPUTS_$(NLP)    :=
SCAN_NETLIST_$(NLP)     := $(BUILD)/$(NLP)/scan.v
LEVEL_SDC_$(NLP)        := $(NLP_SDC)
LEVEL_ENV_$(NLP)        := LEVEL_SETTINGS=flow/narrow_lp.tcl
LEVEL_FILES_$(NLP)      := flow/narrow_lp.tcl flow/lp.tcl
DESIGN_FILE_$(NLP)      := $(NLP_DESIGN)
BENCH_SOURCES_$(NLP)    := $(NLP_BENCH)

EARLY_INPUT_$(NLP) := $(BUILD)/$(NLP)/place_detail.def

#------------------------------------------------------------------------------
# Equivalence with the merged RTL
#------------------------------------------------------------------------------

nlp-equiv: $(NLP_DIR)/equiv/verdict
equiv: $(NLP_DIR)/equiv/verdict

$(STAMPS)/nlp-equiv: $(NLP_GATED) FORCE
	$(call content_stamp,$(NLP_RTL_FILES) $(NLP_GATED) $(NLP_SYNTH_DIR)/hints/hints.lec tools/equivalence.tcl,PREDICTOR_TAPS=$(PREDICTOR_TAPS))

$(NLP_DIR)/equiv/verdict: $(STAMPS)/nlp-equiv
	$(EQUIV_RUN) $(NLP_GATED) $(@D) $(PREDICTOR_TAPS) $(NLP_SYNTH_DIR)/hints $(NLP_RTL_FILES)

#------------------------------------------------------------------------------
# Line buffer checks on the merged tree
#------------------------------------------------------------------------------

# The comparison reads the merged tree's package, pixel front and macro
# wrapper, and takes revision 1.2's line buffer as the released one. The
# enable runs take revision 1.2's bench from the merged tree.
NLP_CHECK_DIR := $(NLP_DIR)/checks
NLP_RELEASED  := $(NLP_CHECK_DIR)/line_buffer_release.sv

LINE_CHECK_DIR_$(NLP)     := $(NLP_CHECK_DIR)
LINE_CHECK_TREE_$(NLP)    := $(NLP_TREE)
LINE_CHECK_RTL_$(NLP)     := $(NLP_RTL_FILES)
LINE_CHECK_COMPARE_$(NLP) := $(addprefix $(NLP_TREE)/rtl/,focus_pkg.sv sram_2p_256x32.sv pixel_front.sv) \
                             $(NLP_RELEASED) $(LP_COMPARE_BENCH)
LINE_CHECK_BENCH_$(NLP)   := $(NLP_BENCH)

NLP_ENABLES_NETLIST ?= $(BUILD)/$(NLP)/final.v

.PHONY: nlp-lp-checks nlp-lp-compare nlp-lp-enables nlp-lp-variants $(addprefix nlp-lp-variant-,$(LP_VARIANTS))
.PHONY: nlp-lp-enables-netlist

nlp-lp-checks: nlp-lp-compare nlp-lp-enables nlp-lp-variants

$(NLP_RELEASED): $(ECO_TREE)/design.json
	$(call lp_release,$(ECO_TREE)/rtl/line_buffer.sv)

nlp-lp-compare: $(NLP_TREE)/design.json $(NLP_RELEASED)
	$(call lp_compare_check,$(NLP))

nlp-lp-enables: $(NLP_TREE)/design.json $(NLP_RELEASED)
	$(call lp_enables_check,$(NLP))

nlp-lp-variants: $(addprefix nlp-lp-variant-,$(LP_VARIANTS))
	@cat $(foreach variant,$(LP_VARIANTS),$(NLP_CHECK_DIR)/variant_$(variant)/caught.txt)

$(addprefix nlp-lp-variant-,$(LP_VARIANTS)): nlp-lp-variant-%: $(NLP_TREE)/design.json $(NLP_RELEASED) lp/variants/%.patch
	$(call lp_variant_check,$(NLP),$*)

# On the level's final netlist, with revision 1.2's workload
nlp-lp-enables-netlist: $(NLP_ENABLES_NETLIST) $(NLP_TREE)/design.json $(LP_NETLIST_BENCH)
	$(call lp_netlist,$(NLP_CHECK_DIR)/enables_netlist,$<,$(NLP))

#------------------------------------------------------------------------------
# Spare plan
#------------------------------------------------------------------------------

# The level's spare check reads its settings, which add the rules of its plan
# to those of every level
NLP_SPARES_DEF := $(BUILD)/$(NLP)/spares.def
NLP_SPARE_ENV  := $(LEVEL_ENV_$(NLP))

.PHONY: check-spares-$(NLP) demo-spares-plan

check-spares-$(NLP): $(BUILD)/$(NLP)/final.def $(NLP_SPARES_DEF) scripts/check_spares.tcl flow/narrow_lp.tcl
	$(call spare_check,$(NLP),$<,$(NLP_SPARES_DEF),$(NLP_SPARE_ENV))

# The demonstration that the plan's rules fail, on two copies of the level's
# DEF, one without the clusters NLP_FAULT_CLUSTERS, two of the three in the
# channel at 132.3 to 223.0 um, and one with NLP_FAULT_FLOP, a west spare
# flip-flop on a free-running leaf, moved to the gated clock of the
# configuration registers. make demo-spares-plan ends in an error when both
# fail on the item named.
NLP_FAULT_DEF     ?= $(BUILD)/$(NLP)/final.def
NLP_FAULT_CLUSTERS ?= spare_c19 spare_c20
NLP_FAULT_FLOP    ?= spare_c36_sdfrbp
NLP_FAULTS        := $(CHECK_DIR)/nlp_channel_missing/final.def $(CHECK_DIR)/nlp_flop_gated/final.def

demo-spares-plan: $(NLP_FAULTS) $(NLP_SPARES_DEF) scripts/check_spares.tcl
	-$(call spare_check,nlp_channel_missing,$(word 1,$^),$(NLP_SPARES_DEF),$(NLP_SPARE_ENV))
	-$(call spare_check,nlp_flop_gated,$(word 2,$^),$(NLP_SPARES_DEF),$(NLP_SPARE_ENV))
	@found=0; \
	  grep -H '^FAIL spares/channels ' $(CHECK_DIR)/nlp_channel_missing/spares.txt && found=$$((found + 1)); \
	  grep -H '^FAIL spares/free_clock ' $(CHECK_DIR)/nlp_flop_gated/spares.txt && found=$$((found + 1)); \
	  if [ $$found = 2 ]; then echo "demo-spares-plan: both copies fail, on spares/channels and spares/free_clock"; exit 1; fi; \
	  echo "demo-spares-plan: $$((2 - found)) of 2 copies passed the item that their fault should fail"

$(CHECK_DIR)/nlp_channel_missing/final.def: $(NLP_FAULT_DEF) scripts/spares_fault.py
	@mkdir -p $(@D)
	cp $< $@.next
	for cluster in $(NLP_FAULT_CLUSTERS); do python3 scripts/spares_fault.py remove-cluster $@.next $@.next $$cluster || exit 1; done
	mv $@.next $@

$(CHECK_DIR)/nlp_flop_gated/final.def: $(NLP_FAULT_DEF) scripts/spares_fault.py
	@mkdir -p $(@D)
	python3 scripts/spares_fault.py reclock $< $@ $(NLP_FAULT_FLOP) 'u_packet.shadow_noise'

#------------------------------------------------------------------------------
# Gate setup and capture on the final layout
#------------------------------------------------------------------------------

# As in the low-power revision (flow/lp.mk, flow/lp_capture.mk), whose
# demonstrations show both checks failing
NLP_CAPTURE_DIR := $(NLP_DIR)/capture

.PHONY: check-gate-setup-nlp check-capture-nlp

check-gate-setup-nlp: $(BUILD)/$(NLP)/final.def scripts/gate_setup.tcl flow/extract.tcl
	@mkdir -p $(NLP_CHECK_DIR)
	STAGE=final DEF=$< SPEF=$(NLP_CHECK_DIR)/gate_setup_slow.spef SDC=sdc/func.sdc \
	  timeout 1800 $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/gate_setup.tcl \
	  > $(NLP_CHECK_DIR)/gate_setup.log 2>&1; status=$$?; \
	  grep -E '^(gate_setup|FAIL) ' $(NLP_CHECK_DIR)/gate_setup.log || echo "FAIL gate_setup no result, see $(NLP_CHECK_DIR)/gate_setup.log"; \
	  exit $$status

check-capture-nlp: $(BUILD)/$(NLP)/final.v $(BUILD)/$(NLP)/scan_chains.csv lp/tb/gate_capture_tb.sv scripts/gate_capture.tcl
	@mkdir -p $(NLP_CAPTURE_DIR)/check
	tclsh scripts/gate_capture.tcl check $(BUILD)/$(NLP)/scan_chains.csv $< $(NLP_CAPTURE_DIR)/check \
	  $(call simulate,gate_capture_tb) $(GATE_MODELS) $< lp/tb/gate_capture_tb.sv \
	  | tee $(NLP_CAPTURE_DIR)/check/gate_capture.txt; exit $${PIPESTATUS[0]}

#------------------------------------------------------------------------------
# Abstract against the released narrowed revision's
#------------------------------------------------------------------------------

# The level's abstract keeps the narrowed outline, pins and layers
$(VIEWS_WORK)/$(NLP)_lef_check.txt: $(VIEWS)/focus_est_narrow.lef $(VIEWS)/$(NLP).lef scripts/lef_match.py
	python3 scripts/lef_match.py $(VIEWS)/focus_est_narrow.lef $(VIEWS)/$(NLP).lef > $@.next; \
	  status=$$?; cat $@.next; test $$status -eq 0
	mv $@.next $@

# make signoff runs the level's own checks beside its sign-off
SIGNOFF_CHECKS += nlp-lp-checks nlp-lp-enables-netlist check-gate-setup-nlp check-capture-nlp \
  $(VIEWS_WORK)/$(NLP)_lef_check.txt

#------------------------------------------------------------------------------
# Cell area by unit and class
#------------------------------------------------------------------------------

# The scan netlists of the low-power revision and of this level side by side;
# doc/area_narrow_lp.rst is the committed output
.PHONY: nlp-area
nlp-area: $(BUILD)/$(LP)/scan.v $(BUILD)/$(NLP)/scan.v scripts/area_table.py
	@mkdir -p $(NLP_DIR)
	python3 scripts/area_table.py --lef $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(LP)=$(BUILD)/$(LP)/scan.v $(NLP)=$(BUILD)/$(NLP)/scan.v > $(NLP_DIR)/area_narrow_lp.rst
	cmp -s $(NLP_DIR)/area_narrow_lp.rst doc/area_narrow_lp.rst \
	  && echo "nlp-area: doc/area_narrow_lp.rst is current" \
	  || echo "nlp-area: $(NLP_DIR)/area_narrow_lp.rst differs from doc/area_narrow_lp.rst"
