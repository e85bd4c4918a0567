#==============================================================================
# layout.mk : layout stages of the base and narrowed outlines
#==============================================================================

OPENROAD ?= openroad

# Prerequisites below name the files of each level through its stem
.SECONDEXPANSION:

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

LAYOUT_THREADS     := 4
LAYOUT_UTILIZATION := 0.49
PLACE_DENSITY      := 0.60
LAYOUT_SDC         := $(SYNTH_SDC)
REPORT_SDC         := sdc/func.sdc

BASE_LAYOUT := $(BUILD)/focus_est

OUTLINE_focus_est        := base
OUTLINE_focus_est_narrow := narrow

# The narrowed outline re-places the frozen netlist of the base, stitched
# chains included, and takes its macros and kept pins from the base floorplan
NETLIST_focus_est        := $(SYNTH_NETLIST)
NETLIST_focus_est_narrow := $(BASE_LAYOUT)/scan.v
FLOORPLAN_INPUTS_focus_est        :=
FLOORPLAN_INPUTS_focus_est_narrow := $(addprefix $(BASE_LAYOUT)/,outline.csv macros.csv pins_west.txt pins_north.txt pins_east.txt pins_south.txt)
STITCH_INPUTS_focus_est           :=
STITCH_INPUTS_focus_est_narrow    := $(BASE_LAYOUT)/scan_chains.csv

# A level may have a flow SDC and settings of its own (LEVEL_SDC_level, LEVEL_ENV_level), which only
# its stages read
level_sdc = $(or $(LEVEL_SDC_$(1)),$(LAYOUT_SDC))

LAYOUT_WORDS = $(strip OUTLINE=$(OUTLINE_$*) UTILIZATION=$(LAYOUT_UTILIZATION) DENSITY=$(PLACE_DENSITY) \
  THREADS=$(LAYOUT_THREADS) $(LEVEL_ENV_$*) $(if $(LEVEL_FILES_$*),$(shell cat $(LEVEL_FILES_$*) | sha256sum)))

LAYOUT_ENV = RESULTS=$(BUILD)/$* OUTLINE=$(OUTLINE_$*) THREADS=$(LAYOUT_THREADS) \
  UTILIZATION=$(LAYOUT_UTILIZATION) PLACE_DENSITY=$(PLACE_DENSITY) SDC=$(call level_sdc,$*) \
  NETLIST=$(NETLIST_$*) BASE_RESULTS=$(BASE_LAYOUT) $(LEVEL_ENV_$*)

# $(call layout_stage,STAGE): run one stage script on the level of the stem
# $(call layout_stage,STAGE[,SETTINGS,LOG]): the same with extra settings and log name
define layout_stage
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(2) $(PNR_RUN) flow/$(1).tcl > $(@D)/$(or $(3),$(1)).log 2>&1 || { tail -20 $(@D)/$(or $(3),$(1)).log; exit 1; }
endef

# $(call layout_report,STAGE): utilization, densities, timing and congestion
define layout_report
	$(LAYOUT_ENV) STAGE=$(1) MODE_SDC=$(REPORT_SDC) GLOBAL_ROUTE=1 $(PNR_RUN) flow/report.tcl \
	  > $(@D)/$(1).rpt 2>&1 || { tail -20 $(@D)/$(1).rpt; exit 1; }
	@grep -E '^(stage|cells|cell_area|utilization|west_|east_|setup_|hold_)' $(@D)/$(1).rpt
endef

# $(call layout_picture,STAGE)
define layout_picture
	QT_QPA_PLATFORM=offscreen DEF=$(@D)/$(1).def IMAGE=$(@D)/$(1).png \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(@D)/$(1)_picture.log 2>&1
endef

# $(call layout_extract,STAGE): the stage's DEF extracted at the slow and fast corners
define layout_extract
	for corner in slow fast; do \
	  DEF=$(@D)/$(1).def CORNER=$$corner SPEF=$(@D)/$(1)_$$corner.spef THREADS=$(LAYOUT_THREADS) \
	    $(OPENROAD) -no_init -exit flow/parasitics.tcl > $(@D)/$(1)_$${corner}_extract.log 2>&1 \
	    || { tail -20 $(@D)/$(1)_$${corner}_extract.log; exit 1; }; \
	done
endef

LAYOUT_LEVELS := focus_est focus_est_narrow focus_est_fast focus_est_lp focus_est_narrow_lp
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

$(STAMPS)/layout-%-floorplan: $$(NETLIST_$$*) $$(FLOORPLAN_INPUTS_$$*) FORCE
	$(call content_stamp,flow/floorplan.tcl flow/kit.tcl $(NETLIST_$*) $(FLOORPLAN_INPUTS_$*),$(LAYOUT_WORDS))

$(BUILD)/%/floorplan.odb: $(STAMPS)/layout-%-floorplan
	$(call layout_stage,floorplan)
	$(call layout_picture,floorplan)

$(STAMPS)/layout-%-scan_swap: $(BUILD)/%/floorplan.odb FORCE
	$(call content_stamp,flow/scan_swap.tcl flow/kit.tcl $<,$(LAYOUT_WORDS))

$(BUILD)/%/scan_swap.odb: $(STAMPS)/layout-%-scan_swap
	$(call layout_stage,scan_swap)

$(STAMPS)/layout-%-pdn: $(BUILD)/%/scan_swap.odb FORCE
	$(call content_stamp,flow/pdn.tcl flow/kit.tcl $<,$(LAYOUT_WORDS))

$(BUILD)/%/pdn.odb: $(STAMPS)/layout-%-pdn
	$(call layout_stage,pdn)

$(STAMPS)/layout-%-place_global: $(BUILD)/%/pdn.odb $$(call level_sdc,$$*) FORCE
	$(call content_stamp,flow/place_global.tcl flow/kit.tcl flow/report.tcl $< $(call level_sdc,$*) $(REPORT_SDC) sdc/common.sdc,$(LAYOUT_WORDS))

$(BUILD)/%/place_global.odb: $(STAMPS)/layout-%-place_global
	$(call layout_stage,place_global)
	$(call layout_report,place_global)

$(STAMPS)/layout-%-scan_stitch: $(BUILD)/%/place_global.odb $$(STITCH_INPUTS_$$*) FORCE
	$(call content_stamp,flow/scan_stitch.tcl flow/kit.tcl $< $(call level_sdc,$*) $(STITCH_INPUTS_$*),$(LAYOUT_WORDS))

$(BUILD)/%/scan_stitch.odb: $(STAMPS)/layout-%-scan_stitch
	$(call layout_stage,scan_stitch)

$(STAMPS)/layout-%-spares: $(BUILD)/%/scan_stitch.odb FORCE
	$(call content_stamp,flow/spares.tcl flow/kit.tcl $<,$(LAYOUT_WORDS))

$(BUILD)/%/spares.odb: $(STAMPS)/layout-%-spares
	$(call layout_stage,spares)

$(STAMPS)/layout-%-place_detail: $(BUILD)/%/spares.odb FORCE
	$(call content_stamp,flow/place_detail.tcl flow/kit.tcl flow/report.tcl $< $(call level_sdc,$*) $(REPORT_SDC) sdc/common.sdc,$(LAYOUT_WORDS))

$(BUILD)/%/place_detail.odb: $(STAMPS)/layout-%-place_detail
	$(call layout_stage,place_detail)
	$(call layout_report,place_detail)
	$(call layout_picture,place_detail)

$(STAMPS)/layout-%-cts: $(BUILD)/%/place_detail.odb FORCE
	$(call content_stamp,flow/cts.tcl flow/kit.tcl $< $(call level_sdc,$*),$(LAYOUT_WORDS))

$(BUILD)/%/cts.odb: $(STAMPS)/layout-%-cts
	$(call layout_stage,cts)

$(STAMPS)/layout-%-route: $(BUILD)/%/cts.odb FORCE
	$(call content_stamp,flow/route.tcl flow/kit.tcl $< $(call level_sdc,$*),$(LAYOUT_WORDS))

$(BUILD)/%/route.odb: $(STAMPS)/layout-%-route
	$(call layout_stage,route)

$(STAMPS)/layout-%-route_extract: $(BUILD)/%/route.odb FORCE
	$(call content_stamp,flow/parasitics.tcl flow/extract.tcl flow/kit.tcl $(BUILD)/$*/route.def,$(LAYOUT_WORDS))

$(BUILD)/%/route_slow.spef: $(STAMPS)/layout-%-route_extract
	$(call layout_extract,route)

# ECO in four steps: loads and setup at slow on the routed layout, hold at
# slow and fast, then each once more
$(STAMPS)/layout-%-eco_setup: $(BUILD)/%/route.odb $(BUILD)/%/route_slow.spef FORCE
	$(call content_stamp,flow/eco.tcl flow/kit.tcl $< $(BUILD)/$*/route_slow.spef $(call level_sdc,$*),$(LAYOUT_WORDS))

$(BUILD)/%/eco_setup.odb: $(STAMPS)/layout-%-eco_setup
	$(call layout_stage,eco,ECO_STEP=setup,eco_setup)

$(STAMPS)/layout-%-eco_setup_extract: $(BUILD)/%/eco_setup.odb FORCE
	$(call content_stamp,flow/parasitics.tcl flow/extract.tcl flow/kit.tcl $(BUILD)/$*/eco_setup.def,$(LAYOUT_WORDS))

$(BUILD)/%/eco_setup_slow.spef: $(STAMPS)/layout-%-eco_setup_extract
	$(call layout_extract,eco_setup)

$(STAMPS)/layout-%-eco_hold: $(BUILD)/%/eco_setup.odb $(BUILD)/%/eco_setup_slow.spef FORCE
	$(call content_stamp,flow/eco.tcl flow/kit.tcl $< $(BUILD)/$*/eco_setup_slow.spef $(BUILD)/$*/eco_setup_fast.spef $(call level_sdc,$*),$(LAYOUT_WORDS))

$(BUILD)/%/eco_hold.odb: $(STAMPS)/layout-%-eco_hold
	$(call layout_stage,eco,ECO_STEP=hold,eco_hold)

$(STAMPS)/layout-%-eco_hold_extract: $(BUILD)/%/eco_hold.odb FORCE
	$(call content_stamp,flow/parasitics.tcl flow/extract.tcl flow/kit.tcl $(BUILD)/$*/eco_hold.def,$(LAYOUT_WORDS))

$(BUILD)/%/eco_hold_slow.spef: $(STAMPS)/layout-%-eco_hold_extract
	$(call layout_extract,eco_hold)

$(STAMPS)/layout-%-eco_setup_again: $(BUILD)/%/eco_hold.odb $(BUILD)/%/eco_hold_slow.spef FORCE
	$(call content_stamp,flow/eco.tcl flow/kit.tcl $< $(BUILD)/$*/eco_hold_slow.spef $(call level_sdc,$*),$(LAYOUT_WORDS))

$(BUILD)/%/eco_setup_again.odb: $(STAMPS)/layout-%-eco_setup_again
	$(call layout_stage,eco,ECO_STEP=setup_again,eco_setup_again)

$(STAMPS)/layout-%-eco_setup_again_extract: $(BUILD)/%/eco_setup_again.odb FORCE
	$(call content_stamp,flow/parasitics.tcl flow/extract.tcl flow/kit.tcl $(BUILD)/$*/eco_setup_again.def,$(LAYOUT_WORDS))

$(BUILD)/%/eco_setup_again_slow.spef: $(STAMPS)/layout-%-eco_setup_again_extract
	$(call layout_extract,eco_setup_again)

$(STAMPS)/layout-%-eco: $(BUILD)/%/eco_setup_again.odb $(BUILD)/%/eco_setup_again_slow.spef FORCE
	$(call content_stamp,flow/eco.tcl flow/kit.tcl $< $(BUILD)/$*/eco_setup_again_slow.spef $(BUILD)/$*/eco_setup_again_fast.spef $(call level_sdc,$*),$(LAYOUT_WORDS))

$(BUILD)/%/eco.odb: $(STAMPS)/layout-%-eco
	$(call layout_stage,eco,ECO_STEP=hold_again,eco)

# Slack of the repaired layout on its own extraction, in each sign-off mode,
# one corner a session
$(STAMPS)/layout-%-eco_extract: $(BUILD)/%/eco.odb FORCE
	$(call content_stamp,flow/parasitics.tcl flow/extract.tcl flow/kit.tcl $(BUILD)/$*/eco.def,$(LAYOUT_WORDS))

$(BUILD)/%/eco_slow.spef: $(STAMPS)/layout-%-eco_extract
	$(call layout_extract,eco)

$(STAMPS)/layout-%-eco_report: $(BUILD)/%/eco_slow.spef FORCE
	$(call content_stamp,flow/eco_report.tcl flow/kit.tcl $(BUILD)/$*/eco.odb $(BUILD)/$*/eco_slow.spef $(BUILD)/$*/eco_fast.spef sdc/func.sdc sdc/shift.sdc sdc/common.sdc,$(LAYOUT_WORDS))

$(BUILD)/%/eco_slack.txt: $(STAMPS)/layout-%-eco_report
	for mode in func shift; do for corner in slow fast; do \
	  $(LAYOUT_ENV) MODE=$$mode CORNER=$$corner MODE_SDC=sdc/$$mode.sdc $(PNR_RUN) flow/eco_report.tcl \
	    > $(@D)/eco_report_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/eco_report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	grep -h '^eco_slack ' $(foreach m,func shift,$(foreach c,slow fast,$(@D)/eco_report_$(m)_$(c).log)) > $@.next
	test $$(wc -l < $@.next) = 4 || { echo "eco_slack: a mode or corner gave no slack line"; exit 1; }
	mv $@.next $@
	cat $@

$(STAMPS)/layout-%-finish: $(BUILD)/%/eco.odb FORCE
	$(call content_stamp,flow/finish.tcl flow/gds_merge.py flow/kit.tcl $<,$(LAYOUT_WORDS))

$(BUILD)/%/final.odb: $(STAMPS)/layout-%-finish
	$(call layout_stage,finish)
	$(KLAYOUT_PYTHON) flow/gds_merge.py $(@D)/final.def $(@D)/final.gds > $(@D)/gds_merge.log 2>&1 \
	  || { tail -20 $(@D)/gds_merge.log; exit 1; }
	$(call layout_picture,final)

# Files written beside a stage's database
$(BUILD)/%/outline.csv $(BUILD)/%/macros.csv $(BUILD)/%/pins_west.txt $(BUILD)/%/pins_north.txt \
  $(BUILD)/%/pins_east.txt $(BUILD)/%/pins_south.txt: $(BUILD)/%/floorplan.odb ;
$(BUILD)/%/scan.v $(BUILD)/%/scan_chains.csv $(BUILD)/%/scan_stitch.def: $(BUILD)/%/scan_stitch.odb ;
$(BUILD)/%/spares.def: $(BUILD)/%/spares.odb ;
$(BUILD)/%/place_detail.def $(BUILD)/%/place_detail.v: $(BUILD)/%/place_detail.odb ;
$(BUILD)/%/final.def $(BUILD)/%/final.gds $(BUILD)/%/final.v: $(BUILD)/%/final.odb ;
$(BUILD)/%/route_fast.spef: $(BUILD)/%/route_slow.spef ;
$(BUILD)/%/eco_fast.spef: $(BUILD)/%/eco_slow.spef ;
$(BUILD)/%/eco_setup_fast.spef: $(BUILD)/%/eco_setup_slow.spef ;
$(BUILD)/%/eco_hold_fast.spef: $(BUILD)/%/eco_hold_slow.spef ;
$(BUILD)/%/eco_setup_again_fast.spef: $(BUILD)/%/eco_setup_again_slow.spef ;
$(BUILD)/%/route.def: $(BUILD)/%/route.odb ;
$(BUILD)/%/eco_setup.def: $(BUILD)/%/eco_setup.odb ;
$(BUILD)/%/eco_hold.def: $(BUILD)/%/eco_hold.odb ;
$(BUILD)/%/eco_setup_again.def: $(BUILD)/%/eco_setup_again.odb ;
$(BUILD)/%/eco.def: $(BUILD)/%/eco.odb ;

#------------------------------------------------------------------------------
# Floorplan and scan check
#------------------------------------------------------------------------------

.PHONY: placed layout check-floorplan $(addprefix check-floorplan-,$(LAYOUT_LEVELS))

placed: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/place_detail.odb)
layout: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/final.odb $(BUILD)/$(level)/eco_slack.txt)

check-floorplan: $(addprefix check-floorplan-,$(LAYOUT_LEVELS))

# The check reads the placed DEF, the scan netlist before repair and, for the
# narrowed outline, the base DEF whose pins and strip it is held to
$(addprefix check-floorplan-,$(LAYOUT_LEVELS)): check-floorplan-%: $(BUILD)/%/place_detail.odb $(BASE_LAYOUT)/place_detail.odb
	OUTLINE=$(OUTLINE_$*) DEF=$(BUILD)/$*/place_detail.def NETLIST=$(or $(SCAN_NETLIST_$*),$(BASE_LAYOUT)/scan.v) \
	  BASE_DEF=$(BASE_LAYOUT)/place_detail.def BASE_NETLIST=$(BASE_LAYOUT)/scan.v \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/$*/floorplan_check.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/$*/floorplan_check.txt; exit $$status

#------------------------------------------------------------------------------
# What the top Makefile reads
#------------------------------------------------------------------------------

CI_LAYOUT      := check-floorplan
LAYOUT_RESULTS := layout check-floorplan
SIGNOFF_INPUTS += $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds $(BUILD)/$(level)/eco_slack.txt)
SIGNOFF_CHECKS += check-floorplan

EARLY_INPUT_focus_est        := $(BASE_LAYOUT)/place_detail.def
EARLY_INPUT_focus_est_narrow := $(BUILD)/focus_est_narrow/place_detail.def

EQUIV_RUNS += layout
EQUIV_NETLIST_layout := $(BASE_LAYOUT)/place_detail.v
