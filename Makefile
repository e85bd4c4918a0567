#==============================================================================
# Makefile : build, checks and sign-off of focus_est
#==============================================================================

SHELL := /bin/bash

BUILD  := build
STAMPS := $(BUILD)/stamps

PREDICTOR_TAPS ?= 4

VERILATOR ?= verilator
SIGNOFF   ?= signoff

LEVELS := focus_est focus_est_narrow focus_est_fast focus_est_lp focus_est_narrow_lp

# Only the speed grade's own commands get a core period (flow/grade.mk)
unexport CORE_PERIOD_NS

# The change of the narrowed outline is signed off beside them (flow/metal_eco.mk)
SIGNOFF_LEVELS := $(LEVELS) focus_est_narrow_eco

RTL_FILES := rtl/focus_pkg.sv $(filter-out rtl/focus_pkg.sv,$(sort $(wildcard rtl/*.sv)))

KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELLS  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 RM_IHPSG13_1P_256x32_c2_bm_bist.v)
CELL_MODELS := $(sort $(wildcard tb/models/*.v))

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/focus_est.v
SYNTH_SDC     := $(SYNTH_DIR)/focus_est.sdc

# $(call content_stamp,FILES,WORDS) is the recipe of a stamp that depends on FORCE. The stamp is written
# again only when the content of the files or the words change, so the stage behind it is redone for a
# change of content and never for a date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@echo '$(2)' >> $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

include tools/tools.mk
-include flow/grade.mk
-include flow/lp.mk
-include flow/lp_checks.mk
-include flow/lp_capture.mk
-include flow/layout.mk
-include flow/views.mk
-include flow/port_check.mk
-include scripts/checks.mk
-include tests/tests.mk
-include flow/metal_eco_checks.mk
-include flow/metal_eco.mk
-include flow/narrow_lp.mk
-include flow/release_digests.mk

#------------------------------------------------------------------------------
# Settings that the layout flow may give
#------------------------------------------------------------------------------

# Netlists proved against the RTL: synthesis here, the last netlist of the CI flow from the layout
EQUIV_RUNS += synth
EQUIV_NETLIST_synth := $(SYNTH_NETLIST)

# What signoff --early reads of each level: the placed DEF once the layout flow gives it
EARLY_INPUT_focus_est        ?= $(SYNTH_NETLIST)
EARLY_INPUT_focus_est_narrow ?= $(SYNTH_NETLIST)

# CI_LAYOUT: the flow through global placement and the floorplan check
# LAYOUT_RESULTS: every layout result of both levels
# SIGNOFF_INPUTS, SIGNOFF_CHECKS: what sign-off reads, and the project's own checks beside it

.PHONY: all synth equiv lint bench ci ci-function ci-layout early signoff clean FORCE
.PHONY: signoff-runs $(foreach level,$(LEVELS),early-$(level) signoff-$(level))
.SECONDEXPANSION:

# Every result is kept, stamps of pattern rules too
.NOTINTERMEDIATE:

all: synth $(LAYOUT_RESULTS)

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl sdc/func.sdc sdc/common.sdc,PREDICTOR_TAPS=$(PREDICTOR_TAPS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) PREDICTOR_TAPS=$(PREDICTOR_TAPS) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_EXCERPT) $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/messages.txt
	tclsh scripts/cell_report.tcl $@ $(SLOW_CELLS) > $(SYNTH_DIR)/cells.txt
	cat $(SYNTH_DIR)/cells.txt

# The layout reads one file: the flow SDC with the shared part in place of its source line
$(SYNTH_SDC): sdc/flow.sdc sdc/common.sdc $(SYNTH_NETLIST)
	sed -e '/^source .*common\.sdc\]$$/r sdc/common.sdc' -e '/^source .*common\.sdc\]$$/d' sdc/flow.sdc > $@

#------------------------------------------------------------------------------
# Equivalence
#------------------------------------------------------------------------------

equiv: $(foreach run,$(EQUIV_RUNS),$(BUILD)/equiv/$(run)/verdict)

$(STAMPS)/equiv-%: $$(EQUIV_NETLIST_$$*) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(RTL_FILES) $(EQUIV_NETLIST_$*) $(SYNTH_DIR)/stages/ladder.txt tools/equivalence.tcl,PREDICTOR_TAPS=$(PREDICTOR_TAPS))

$(BUILD)/equiv/%/verdict: $(STAMPS)/equiv-%
	$(EQUIV_RUN) $(EQUIV_NETLIST_$*) $(@D) $(PREDICTOR_TAPS) $(SYNTH_DIR)/stages $(RTL_FILES)

#------------------------------------------------------------------------------
# RTL lint and testbench
#------------------------------------------------------------------------------

# Warnings of the kit's and the testbench's models are not the RTL's
lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -DFUNCTIONAL --top-module focus_est \
	  scripts/lint.vlt $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)

bench:
	tclsh scripts/bench.tcl $(BUILD)/bench $(SRAM_MODELS) $(CELL_MODELS)

#------------------------------------------------------------------------------
# CI
#------------------------------------------------------------------------------

CI_CHECKS ?= lock,design,bench,coverage,mutants

ci: ci-function ci-layout equiv early

ci-function:
	$(SIGNOFF) run signoff/focus_est.toml --only $(CI_CHECKS)

# A CI run without the layout flow has not checked it, so it fails
ci-layout: $(CI_LAYOUT)
	@test -n "$(CI_LAYOUT)" || { echo "ci-layout: flow/layout.mk gives no CI_LAYOUT"; exit 1; }

early: $(foreach level,$(LEVELS),early-$(level))

$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_INPUT_$$*) $$(DESIGN_FILE_$$*)
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_INPUT_$*)

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# make signoff builds whatever is missing, runs both sign-offs side by side and
# every own check, goes on after a miss, and fails at the end if anything
# missed. SIGNOFF_FLAGS passes --record or --release to both sign-offs.
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=

signoff:
	@$(MAKE) --no-print-directory -k signoff-runs; status=$$?; \
	  echo "== sign-off verdicts"; \
	  for level in $(SIGNOFF_LEVELS); do tail -1 $(BUILD)/signoff_$$level.log 2>/dev/null || echo "$$level: no sign-off log"; done; \
	  echo "== make signoff ended with status $$status"; exit $$status

signoff-runs: $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(SIGNOFF_CHECKS)

$(addprefix signoff-,$(LEVELS)): signoff-%: $(SIGNOFF_INPUTS) $(VIEWS)/%_typ.spef $(DECAP_DIR)/decap_cells.csv $$(DESIGN_FILE_$$*)
	@mkdir -p $(BUILD)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|N/A|SIGNOFF) ' $(BUILD)/signoff_$*.log; \
	  $(MAKE) --no-print-directory decap-budget-$* || status=1; exit $$status

#------------------------------------------------------------------------------
# Clean
#------------------------------------------------------------------------------

# build may be a link to a cache folder, which stays
clean:
	rm -rf $(BUILD)/*

FORCE:
