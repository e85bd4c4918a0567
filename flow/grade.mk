#==============================================================================
# grade.mk : 150 MHz speed grade of the base outline
#==============================================================================

GRADE        := focus_est_fast
GRADE_PERIOD := 6.666

GRADE_DIR       := $(BUILD)/fast
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_NETLIST   := $(GRADE_SYNTH_DIR)/focus_est.v
GRADE_SDC       := $(GRADE_SYNTH_DIR)/focus_est.sdc
GRADE_DESIGN    := $(GRADE_DIR)/design.json

# The grade's settings, which only its own stages read
GRADE_ENV      := CORE_PERIOD_NS=$(GRADE_PERIOD) LEVEL_SETTINGS=flow/grade.tcl REPAIR_HOOKS=$(REPAIR_HOOKS)
GRADE_FILES    := flow/grade.tcl $(REPAIR_HOOKS)

.PHONY: grade grade-synth grade-placed

grade: $(BUILD)/$(GRADE)/final.odb $(BUILD)/$(GRADE)/eco_slack.txt
grade-synth: $(GRADE_NETLIST) $(GRADE_SDC)
grade-placed: $(BUILD)/$(GRADE)/place_detail.odb

#------------------------------------------------------------------------------
# Synthesis at the grade's period
#------------------------------------------------------------------------------

$(STAMPS)/synth-fast: FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl sdc/func.sdc sdc/common.sdc,PREDICTOR_TAPS=$(PREDICTOR_TAPS) CORE_PERIOD_NS=$(GRADE_PERIOD))

$(GRADE_NETLIST): SYNTH_DIR := $(GRADE_SYNTH_DIR)
$(GRADE_NETLIST): $(STAMPS)/synth-fast
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	CORE_PERIOD_NS=$(GRADE_PERIOD) SYNTH_DIR=$(SYNTH_DIR) PREDICTOR_TAPS=$(PREDICTOR_TAPS) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_EXCERPT) $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/messages.txt
	tclsh scripts/cell_report.tcl $@ $(SLOW_CELLS) > $(SYNTH_DIR)/cells.txt
	cat $(SYNTH_DIR)/cells.txt

# The grade's flow SDC holds its period, so that it reads the same outside make.
# Sign-off holds scan_en and test_mode by case analysis in both modes, so the
# layout's bound on them is its own guard. At one period of the grade, the
# path from test_mode through the reset bypass to the registers' clears was
# the worst end of every repair and stopped it with data paths 0.1 ns short
# of their margin, so the grade bounds them at the 40 ns shift period.
GRADE_STRAP_BOUND := 40.0

$(STAMPS)/fast-sdc: FORCE
	$(call content_stamp,sdc/flow.sdc sdc/common.sdc flow/grade.mk,)

$(GRADE_SDC): $(STAMPS)/fast-sdc $(GRADE_NETLIST)
	sed -e '/^source .*common\.sdc\]$$/r sdc/common.sdc' -e '/^source .*common\.sdc\]$$/d' \
	  -e '/^# The core period is/,/^# sign-off give theirs/d' \
	  -e '/^if {\[info exists ::env(CORE_PERIOD_NS)\]} {$$/,/^}$$/c set core_period $(GRADE_PERIOD)' \
	  -e 's/^set_max_delay $$core_period \(-ignore_clock_latency -from $$strap_inputs\)$$/set_max_delay $(GRADE_STRAP_BOUND) \1/' \
	  sdc/flow.sdc > $@
	grep -q '^set core_period $(GRADE_PERIOD)$$' $@
	grep -q '^set_max_delay $(GRADE_STRAP_BOUND) -ignore_clock_latency -from $$strap_inputs$$' $@

# Sign-off runs the testbench at the grade's period through a design file of its own
$(STAMPS)/fast-design: FORCE
	$(call content_stamp,design.json scripts/grade_design.py,GRADE_PERIOD=$(GRADE_PERIOD))

$(GRADE_DESIGN): $(STAMPS)/fast-design
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $(GRADE_PERIOD) $@

#------------------------------------------------------------------------------
# Layout in the base outline
#------------------------------------------------------------------------------

# The grade takes the base's die, SRAM column and pins from the base floorplan
# and places, stitches and repairs its own netlist
OUTLINE_$(GRADE)          := grade
NETLIST_$(GRADE)          := $(GRADE_NETLIST)
FLOORPLAN_INPUTS_$(GRADE)  = $(addprefix $(BASE_LAYOUT)/,outline.csv macros.csv pins_west.txt pins_north.txt pins_east.txt pins_south.txt)
STITCH_INPUTS_$(GRADE)    :=
SCAN_NETLIST_$(GRADE)     := $(BUILD)/$(GRADE)/scan.v
LEVEL_SDC_$(GRADE)        := $(GRADE_SDC)
LEVEL_ENV_$(GRADE)        := $(GRADE_ENV)
LEVEL_FILES_$(GRADE)      := $(GRADE_FILES)
DESIGN_FILE_$(GRADE)      := $(GRADE_DESIGN)

EARLY_INPUT_$(GRADE) := $(BUILD)/$(GRADE)/place_detail.def

# The base floorplan's files by name, since make takes the pattern rule of a
# stage only once in a chain, and the grade's floorplan already took it
$(addprefix $(BUILD)/focus_est/,outline.csv macros.csv pins_west.txt pins_north.txt pins_east.txt pins_south.txt): \
  $(BUILD)/focus_est/floorplan.odb ;
