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
