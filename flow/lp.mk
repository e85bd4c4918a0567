#==============================================================================
# lp.mk : low-power revision of the base outline
#==============================================================================

LP          := focus_est_lp
LP_DIR      := $(BUILD)/lp
LP_TREE     := $(LP_DIR)/tree
LP_PATCH    := lp/line_buffer.patch
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_NETLIST  := $(LP_SYNTH_DIR)/focus_est.v
LP_SDC      := $(LP_SYNTH_DIR)/focus_est.sdc
LP_DESIGN   := $(LP_DIR)/design.json

# The patch applies to a copy of these, and never to the checkout
LP_FROZEN    := $(RTL_FILES) design.json tb/focus_model.sv tb/focus_est_tb.sv
LP_RTL_FILES := $(addprefix $(LP_TREE)/,$(RTL_FILES))

# Register banks of at least this many bits behind one enable get a clock gate
LP_GATE_BITS := 8

# Registers behind a unit's own gate get none, so that no clock passes two gates
LP_GATE_EXCEPT ?= u_plane_0 u_plane_1 u_plane_2 u_fit u_pred u_packet.shadow_* u_packet.tile_index*

.PHONY: lp lp-tree lp-lint lp-bench lp-synth lp-placed

lp: $(BUILD)/$(LP)/final.odb $(BUILD)/$(LP)/eco_slack.txt
lp-synth: $(LP_NETLIST) $(LP_SDC)
lp-placed: $(BUILD)/$(LP)/place_detail.odb

#------------------------------------------------------------------------------
# Patched tree
#------------------------------------------------------------------------------

lp-tree: $(LP_TREE)/design.json

$(STAMPS)/lp-tree: FORCE
	$(call content_stamp,$(LP_FROZEN) $(LP_PATCH),)

$(LP_TREE)/design.json: $(STAMPS)/lp-tree
	rm -rf $(LP_TREE)
	mkdir -p $(LP_TREE)
	cp --parents $(LP_FROZEN) $(LP_TREE)/
	patch -d $(LP_TREE) -p1 --no-backup-if-mismatch --quiet < $(LP_PATCH)

# Sign-off reads the patched RTL through a design file of its own
$(LP_DESIGN): $(LP_TREE)/design.json scripts/lp_design.py
	python3 scripts/lp_design.py $< $(LP_TREE) $@

lp-lint: $(LP_TREE)/design.json
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -DFUNCTIONAL --top-module focus_est \
	  scripts/lint.vlt $(LP_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)

# The locked testbench on the patched RTL, run from the tree's design file
lp-bench: $(LP_TREE)/design.json
	cd $(LP_TREE) && tclsh $(CURDIR)/scripts/bench.tcl $(CURDIR)/$(LP_DIR)/bench \
	  $(SRAM_MODELS) $(abspath $(CELL_MODELS))

#------------------------------------------------------------------------------
# Synthesis with register clock gates
#------------------------------------------------------------------------------

# Synthesis reads the function mode's constraints with the reset exception
# replaced by sdc/gating.sdc
LP_SYNTH_SDC := $(LP_DIR)/synth_func.sdc

$(STAMPS)/lp-synth-sdc: FORCE
	$(call content_stamp,sdc/func.sdc sdc/common.sdc sdc/gating.sdc,)

$(LP_SYNTH_SDC): $(STAMPS)/lp-synth-sdc
	@mkdir -p $(@D)
	sed -e '/^source .*common\.sdc\]$$/r sdc/common.sdc' -e '/^source .*common\.sdc\]$$/d' sdc/func.sdc \
	  | sed -e '/^set_max_delay $$core_period -ignore_clock_latency -from $$reset_inputs$$/d' \
	        -e '/^set_false_path -hold -from $$reset_inputs$$/d' > $@.next
	test $$(grep -c 'reset_inputs$$' $@.next) = 0
	cat sdc/gating.sdc >> $@.next
	mv $@.next $@

$(STAMPS)/lp-synth: $(LP_TREE)/design.json $(LP_SYNTH_SDC) FORCE
	$(call content_stamp,$(LP_RTL_FILES) tools/synth.tcl $(LP_SYNTH_SDC),PREDICTOR_TAPS=$(PREDICTOR_TAPS) CLOCK_GATE_BITS=$(LP_GATE_BITS) CLOCK_GATE_EXCEPT=$(LP_GATE_EXCEPT))

$(LP_NETLIST): SYNTH_DIR := $(LP_SYNTH_DIR)
$(LP_NETLIST): $(STAMPS)/lp-synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	CLOCK_GATE_BITS=$(LP_GATE_BITS) CLOCK_GATE_EXCEPT='$(LP_GATE_EXCEPT)' SYNTH_SDC=$(LP_SYNTH_SDC) SYNTH_DIR=$(SYNTH_DIR) PREDICTOR_TAPS=$(PREDICTOR_TAPS) RTL_FILES="$(LP_RTL_FILES)" \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_EXCERPT) $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/messages.txt
	tclsh scripts/cell_report.tcl $@ $(SLOW_CELLS) > $(SYNTH_DIR)/cells.txt
	cat $(SYNTH_DIR)/cells.txt


#------------------------------------------------------------------------------
# Scan enable onto the inferred gates
#------------------------------------------------------------------------------

# Shift clocks every flip-flop through the inferred gates, while capture keeps
# their enables. The wrappers' gates keep test_mode.
LP_GATED := $(LP_DIR)/gated.v

$(STAMPS)/lp-gated: $(LP_NETLIST) FORCE
	$(call content_stamp,$(LP_NETLIST) scripts/gate_test_enable.py,)

$(LP_GATED): $(STAMPS)/lp-gated
	python3 scripts/gate_test_enable.py $(LP_NETLIST) $@ | tee $(LP_DIR)/gate_test_enable.txt

# The layout's constraints count the port delays from the base's clock
# arrival and add the gates' placement margin
$(STAMPS)/lp-sdc: FORCE
	$(call content_stamp,sdc/base_mean.sdc sdc/flow.sdc sdc/common.sdc sdc/gate_setup.sdc,)

$(LP_SDC): $(STAMPS)/lp-sdc $(LP_NETLIST)
	cat sdc/base_mean.sdc > $@.next
	sed -e '/^source .*common\.sdc\]$$/r sdc/common.sdc' -e '/^source .*common\.sdc\]$$/d' sdc/flow.sdc >> $@.next
	cat sdc/gate_setup.sdc >> $@.next
	mv $@.next $@

#------------------------------------------------------------------------------
# Layout in the base outline
#------------------------------------------------------------------------------

# The revision takes the base's die, SRAM column and pins from the base
# floorplan and places, stitches and repairs its own netlist
OUTLINE_$(LP)          := grade
NETLIST_$(LP)          := $(LP_GATED)
FLOORPLAN_INPUTS_$(LP)  = $(addprefix $(BASE_LAYOUT)/,outline.csv macros.csv pins_west.txt pins_north.txt pins_east.txt pins_south.txt)
STITCH_INPUTS_$(LP)    :=
SCAN_NETLIST_$(LP)     := $(BUILD)/$(LP)/scan.v
LEVEL_SDC_$(LP)        := $(LP_SDC)
LEVEL_ENV_$(LP)        := LEVEL_SETTINGS=flow/lp.tcl
LEVEL_FILES_$(LP)      := flow/lp.tcl
DESIGN_FILE_$(LP)      := $(LP_DESIGN)

EARLY_INPUT_$(LP) := $(BUILD)/$(LP)/place_detail.def

#------------------------------------------------------------------------------
# Equivalence with the patched RTL
#------------------------------------------------------------------------------

# The proof takes the inferred gates' hints and holds scan_en low
.PHONY: lp-equiv
lp-equiv: $(LP_DIR)/equiv/verdict
equiv: $(LP_DIR)/equiv/verdict

$(STAMPS)/lp-equiv: $(LP_GATED) FORCE
	$(call content_stamp,$(LP_RTL_FILES) $(LP_GATED) $(LP_SYNTH_DIR)/hints/hints.lec tools/equivalence.tcl,PREDICTOR_TAPS=$(PREDICTOR_TAPS))

$(LP_DIR)/equiv/verdict: $(STAMPS)/lp-equiv
	$(EQUIV_RUN) $(LP_GATED) $(@D) $(PREDICTOR_TAPS) $(LP_SYNTH_DIR)/hints $(LP_RTL_FILES)

# make signoff runs the revision's own line buffer and capture checks too
SIGNOFF_CHECKS += lp-checks check-capture-lp

#------------------------------------------------------------------------------
# Setup of the inferred gates' enables
#------------------------------------------------------------------------------

# On the final layout with its slow extraction and the function mode's
# constraints. The demonstration runs it at a 2.0 ns core period, where the
# enables miss their setup: make demo-gate-setup-lp ends in an error.
.PHONY: check-gate-setup-lp demo-gate-setup-lp

# $(call gate_setup,NAME,ENV)
define gate_setup
	@mkdir -p $(LP_DIR)/checks
	$(2) STAGE=final DEF=$(BUILD)/$(LP)/final.def SPEF=$(LP_DIR)/checks/$(1)_slow.spef SDC=sdc/func.sdc \
	  timeout 1800 $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/gate_setup.tcl \
	  > $(LP_DIR)/checks/$(1).log 2>&1; status=$$?; \
	  grep -E '^(gate_setup|FAIL) ' $(LP_DIR)/checks/$(1).log || echo "FAIL gate_setup no result, see $(LP_DIR)/checks/$(1).log"; \
	  exit $$status
endef

check-gate-setup-lp: $(BUILD)/$(LP)/final.def scripts/gate_setup.tcl flow/extract.tcl
	$(call gate_setup,gate_setup,)

demo-gate-setup-lp: $(BUILD)/$(LP)/final.def scripts/gate_setup.tcl flow/extract.tcl
	$(call gate_setup,gate_setup_demo,CORE_PERIOD_NS=2.0)

SIGNOFF_CHECKS += check-gate-setup-lp
