#==============================================================================
# views.mk : hand-off views of each signed-off level
#==============================================================================

VIEWS      := $(BUILD)/views
VIEWS_WORK := $(VIEWS)/work

VIEW_LEVELS  := focus_est focus_est_narrow focus_est_narrow_eco focus_est_fast focus_est_lp focus_est_narrow_lp
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_EDGES   := west north east south
VIEW_THREADS := 4

IMAGE_TOOL ?= magick
STA        ?= sta

# Timing models keep the names of the first hand-off in the function mode
model_suffix = $(if $(filter func,$(1)),,_$(1))

# Every view of one level
level_views = $(addprefix $(VIEWS)/$(1),.lef .v .gds .png _cells.png \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(call model_suffix,$(mode))_$(corner).lib)) \
  $(foreach edge,$(VIEW_EDGES),_pins_$(edge).txt))

VIEW_ENV = DEF=$(BUILD)/$*/final.def THREADS=$(VIEW_THREADS) $(LEVEL_ENV_$*)

# $(call view_log,NAME): log of a session, with its tail shown when it fails
view_log = > $(VIEWS_WORK)/$*_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/$*_$(1).log; exit 1; }

.PHONY: views $(addprefix views-,$(VIEW_LEVELS))

views: $(addprefix views-,$(VIEW_LEVELS))

$(addprefix views-,$(VIEW_LEVELS)): views-%: $$(call level_views,$$*) \
  $(VIEWS_WORK)/%_abstract_check.txt $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/%_$(mode)_model_check.txt)

LAYOUT_RESULTS += views

# make signoff builds the views too, so that they and their checks come from
# the same layouts as the sign-off
SIGNOFF_CHECKS += views integration-figures

#------------------------------------------------------------------------------
# Stamps
#------------------------------------------------------------------------------

# Each view has a stamp of its own. GNU make remakes every target after the
# first that shares a stamp whose recipe ran, even when its date stayed.
$(STAMPS)/views-%-abstract: $(BUILD)/%/final.def FORCE
	$(call content_stamp,$(BUILD)/$*/final.def flow/abstract.tcl flow/kit.tcl,THREADS=$(VIEW_THREADS))

$(STAMPS)/views-%-picture: $(BUILD)/%/final.def FORCE
	$(call content_stamp,$(BUILD)/$*/final.def flow/view_picture.tcl flow/kit.tcl,)

$(STAMPS)/views-%-abstract_check: FORCE
	$(call content_stamp,flow/check_abstract.tcl flow/kit.tcl,)

define mode_check_stamp
$(STAMPS)/views-%-model_check_$(1): FORCE
	$$(call content_stamp,flow/check_models.tcl,MODE=$(1))
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call mode_check_stamp,$(mode))))

#------------------------------------------------------------------------------
# Parasitics and timing models by corner
#------------------------------------------------------------------------------

define corner_views
$(STAMPS)/views-%-parasitics_$(1): $(BUILD)/%/final.def FORCE
	$$(call content_stamp,$(BUILD)/$$*/final.def flow/parasitics.tcl flow/extract.tcl flow/kit.tcl,CORNER=$(1) THREADS=$(VIEW_THREADS))

$(VIEWS)/%_$(1).spef: $(STAMPS)/views-%-parasitics_$(1)
	@mkdir -p $(VIEWS_WORK)
	$$(VIEW_ENV) CORNER=$(1) SPEF=$$@ $$(OPENROAD) -no_init -exit flow/parasitics.tcl $$(call view_log,$(1)_parasitics)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# $(call model_views,MODE,CORNER): one model a session, with the flat
# layout's figures that its check compares against
define model_views
$(STAMPS)/views-%-model_$(1)_$(2): FORCE
	$$(call content_stamp,flow/views.tcl flow/kit.tcl,MODE=$(1) CORNER=$(2) THREADS=$(VIEW_THREADS))

$(VIEWS)/%$(call model_suffix,$(1))_$(2).lib: $(VIEWS)/%_$(2).spef $(VIEWS_WORK)/%_view_$(1).sdc $(STAMPS)/views-%-model_$(1)_$(2)
	$$(VIEW_ENV) MODE=$(1) CORNER=$(2) SPEF=$$< VIEW_SDC=$(VIEWS_WORK)/$$*_view_$(1).sdc LIB=$$@ \
	  FIGURES=$(VIEWS_WORK)/$$*_$(1)_$(2)_flat.txt $$(PNR_RUN) flow/views.tcl $$(call view_log,$(1)_$(2)_model)
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_views,$(mode),$(corner)))))

#------------------------------------------------------------------------------
# Constraints by mode
#------------------------------------------------------------------------------

define mode_views
$(STAMPS)/views-%-sdc_$(1): FORCE
	$$(call content_stamp,flow/mode_sdc.tcl flow/kit.tcl sdc/$(1).sdc sdc/common.sdc,$$(strip THREADS=$(VIEW_THREADS) $$(LEVEL_ENV_$$*)))

$(VIEWS)/%_$(1).sdc: $(VIEWS)/%_slow.spef $(VIEWS)/%_fast.spef $(STAMPS)/views-%-sdc_$(1)
	$$(VIEW_ENV) MODE_SDC=sdc/$(1).sdc HANDOFF_SDC=$$@ SLOW_SPEF=$$(word 1,$$^) FAST_SPEF=$$(word 2,$$^) \
	  $$(OPENROAD) -no_init -exit flow/mode_sdc.tcl $$(call view_log,$(1)_sdc)
	@grep '^reference' $(VIEWS_WORK)/$$*_$(1)_sdc.log

# The timing models are written without the driving cells, which would add
# the clock port's driver to every arc
$(VIEWS_WORK)/%_view_$(1).sdc: $(VIEWS)/%_$(1).sdc
	sed '/^set_driving_cell /d' $$< > $$@
	! grep -q '^set_driving_cell' $$@
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call mode_views,$(mode))))

#------------------------------------------------------------------------------
# Abstract, picture and copies
#------------------------------------------------------------------------------

$(VIEWS)/%.lef: $(STAMPS)/views-%-abstract
	@mkdir -p $(VIEWS_WORK)
	$(VIEW_ENV) LEF=$@ $(PNR_RUN) flow/abstract.tcl $(call view_log,abstract)

$(VIEWS)/%.png: $(STAMPS)/views-%-picture
	@mkdir -p $(VIEWS_WORK)
	QT_QPA_PLATFORM=offscreen $(VIEW_ENV) IMAGE=$(VIEWS_WORK)/$*_full.png \
	  $(OPENROAD) -no_init -exit flow/view_picture.tcl $(call view_log,picture)
	$(IMAGE_TOOL) $(VIEWS_WORK)/$*_full.png -resize x500 $@

# Logic, decap and spare cells, 2 um a pixel
$(VIEWS)/%_cells.png: $(BUILD)/%/final.def scripts/cell_map.py
	@mkdir -p $(@D)
	python3 scripts/cell_map.py $< $@ 2.0

$(VIEWS)/%.v: $(BUILD)/%/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/%.gds: $(BUILD)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

define edge_views
$(VIEWS)/%_pins_$(1).txt: $(BUILD)/%/pins_$(1).txt
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach edge,$(VIEW_EDGES),$(eval $(call edge_views,$(edge))))

#------------------------------------------------------------------------------
# Read-back checks
#------------------------------------------------------------------------------

# The abstract is read against the kit's own technology LEF, as at the top,
# and each timing model into the timer with the netlist's ports
$(VIEWS_WORK)/%_abstract_check.txt: $(VIEWS)/%.lef $(VIEWS)/%.v $(STAMPS)/views-%-abstract_check
	LEF=$< NETLIST=$(VIEWS)/$*.v $(OPENROAD) -no_init -exit flow/check_abstract.tcl > $(basename $@).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_)' $(basename $@).log; test $$status -eq 0
	grep -E '^(PASS|FAIL|check_)' $(basename $@).log > $@

# The abstracts of the speed grade and the low-power revision keep the
# base's outline, pins and layers
$(VIEWS_WORK)/focus_est_fast_lef_check.txt $(VIEWS_WORK)/focus_est_lp_lef_check.txt: \
  $(VIEWS_WORK)/%_lef_check.txt: $(VIEWS)/focus_est.lef $(VIEWS)/%.lef scripts/lef_match.py
	python3 scripts/lef_match.py $(VIEWS)/focus_est.lef $(VIEWS)/$*.lef > $@.next; \
	  status=$$?; cat $@.next; test $$status -eq 0
	mv $@.next $@

SIGNOFF_CHECKS += $(VIEWS_WORK)/focus_est_fast_lef_check.txt $(VIEWS_WORK)/focus_est_lp_lef_check.txt

define model_check
$(VIEWS_WORK)/%_$(1)_model_check.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/%$(call model_suffix,$(1))_$(corner).lib) \
  $(VIEWS)/%.v $(STAMPS)/views-%-model_check_$(1)
	VIEWS=$(VIEWS) LEVEL=$$* MODE=$(1) NETLIST=$(VIEWS)/$$*.v WORK=$(VIEWS_WORK) \
	  $$(STA) -no_init -no_splash -exit flow/check_models.tcl > $$(basename $$@).log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|check_|clock_to_output)' $$(basename $$@).log; test $$$$status -eq 0
	grep -E '^(PASS|FAIL|check_|clock_to_output)' $$(basename $$@).log > $$@
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call model_check,$(mode))))

#------------------------------------------------------------------------------
# Figures of the integration notes
#------------------------------------------------------------------------------

INTEGRATION_FIGURES := $(VIEWS)/integration_figures.txt

.PHONY: integration-figures demo-model-fault

integration-figures: $(INTEGRATION_FIGURES)

define clock_figures
$(VIEWS_WORK)/%_clocks_$(1).txt: $(VIEWS)/%_$(1).spef $(VIEWS_WORK)/%_view_func.sdc flow/clock_figures.tcl flow/kit.tcl
	$$(VIEW_ENV) CORNER=$(1) SPEF=$$< VIEW_SDC=$(VIEWS_WORK)/$$*_view_func.sdc \
	  $$(OPENROAD) -no_init -exit flow/clock_figures.tcl $$(call view_log,$(1)_clocks)
	grep '^insertion' $(VIEWS_WORK)/$$*_$(1)_clocks.log > $$@
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call clock_figures,$(corner))))

# The chain ends are traced in the netlist, and a chain whose ends differ
# from its list fails the target
$(VIEWS_WORK)/%_scan.txt: $(BUILD)/%/scan_chains.csv $(BUILD)/%/final.v flow/scan_figures.tcl flow/kit.tcl
	@mkdir -p $(VIEWS_WORK)
	NETLIST=$(BUILD)/$*/final.v CHAINS=$< $(OPENROAD) -no_init -exit flow/scan_figures.tcl $(call view_log,scan)
	grep -E '^(chain|scan chains)' $(VIEWS_WORK)/$*_scan.log > $@

$(INTEGRATION_FIGURES): $(foreach level,$(VIEW_LEVELS),$(VIEWS_WORK)/$(level)_scan.txt \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(level)_clocks_$(corner).txt))
	for level in $(VIEW_LEVELS); do \
	  echo "level $$level, layout $$(sha256sum < $(BUILD)/$$level/final.def | cut -c1-16)"; \
	  for corner in $(VIEW_CORNERS); do cat $(VIEWS_WORK)/$${level}_clocks_$$corner.txt; done; \
	  cat $(VIEWS_WORK)/$${level}_scan.txt; \
	  echo; \
	done > $@
	cat $@

#------------------------------------------------------------------------------
# Demonstration of a failing model check
#------------------------------------------------------------------------------

# A copy of the base's shift models loses every arc of scan_in[3] at the slow
# corner, and its typical flat figures get 0.1 ns more clock-to-output:
# make demo-model-fault ends in an error with both failures listed.
FAULT_VIEWS := $(VIEWS_WORK)/fault

demo-model-fault: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/focus_est_shift_$(corner).lib) $(VIEWS)/focus_est.v
	rm -rf $(FAULT_VIEWS)
	mkdir -p $(FAULT_VIEWS)
	cp $(VIEWS_WORK)/focus_est_view_shift.sdc $(VIEWS_WORK)/focus_est_shift_*_flat.txt $(VIEWS)/focus_est_shift_*.lib $(FAULT_VIEWS)/
	awk '/^ *pin\(/ { pin = /"scan_in\[3\]"/ } \
	  pin && /^ *timing\(\) *\{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	  { print }' $(VIEWS)/focus_est_shift_slow.lib > $(FAULT_VIEWS)/focus_est_shift_slow.lib
	! cmp -s $(VIEWS)/focus_est_shift_slow.lib $(FAULT_VIEWS)/focus_est_shift_slow.lib
	tclsh <<< 'set path $(FAULT_VIEWS)/focus_est_shift_typ_flat.txt; set channel [open $$path]; set figures [read $$channel]; close $$channel; \
	  dict set figures output_late [expr {[dict get $$figures output_late] + 0.1}]; set channel [open $$path w]; puts $$channel $$figures; close $$channel'
	VIEWS=$(FAULT_VIEWS) LEVEL=focus_est MODE=shift NETLIST=$(VIEWS)/focus_est.v WORK=$(FAULT_VIEWS) \
	  $(STA) -no_init -no_splash -exit flow/check_models.tcl > $(FAULT_VIEWS)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_)' $(FAULT_VIEWS)/check.log; test $$status -eq 0
