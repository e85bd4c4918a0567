#==============================================================================
# views.mk : hand-off views of the base and narrowed outlines
#==============================================================================

VIEWS      := $(BUILD)/views
VIEWS_WORK := $(VIEWS)/work

VIEW_LEVELS  := focus_est focus_est_narrow
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_EDGES   := west north east south
VIEW_THREADS := 4

IMAGE_TOOL ?= magick
STA        ?= sta

# Every view of one level
level_views = $(addprefix $(VIEWS)/$(1),.lef .v .gds .png \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
  $(foreach edge,$(VIEW_EDGES),_pins_$(edge).txt))

VIEW_ENV = DEF=$(BUILD)/$*/final.def THREADS=$(VIEW_THREADS)

# $(call view_log,NAME): log of a session, with its tail shown when it fails
view_log = > $(VIEWS_WORK)/$*_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/$*_$(1).log; exit 1; }

.PHONY: views $(addprefix views-,$(VIEW_LEVELS))

views: $(addprefix views-,$(VIEW_LEVELS))

$(addprefix views-,$(VIEW_LEVELS)): views-%: $$(call level_views,$$*) \
  $(VIEWS_WORK)/%_abstract_check.txt $(VIEWS_WORK)/%_model_check.txt

LAYOUT_RESULTS += views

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

$(STAMPS)/views-%-model_check: FORCE
	$(call content_stamp,flow/check_models.tcl,)

#------------------------------------------------------------------------------
# Parasitics and timing models by corner
#------------------------------------------------------------------------------

define corner_views
$(STAMPS)/views-%-parasitics_$(1): $(BUILD)/%/final.def FORCE
	$$(call content_stamp,$(BUILD)/$$*/final.def flow/parasitics.tcl flow/extract.tcl flow/kit.tcl,CORNER=$(1) THREADS=$(VIEW_THREADS))

$(STAMPS)/views-%-model_$(1): FORCE
	$$(call content_stamp,flow/views.tcl flow/kit.tcl,CORNER=$(1) THREADS=$(VIEW_THREADS))

$(VIEWS)/%_$(1).spef: $(STAMPS)/views-%-parasitics_$(1)
	@mkdir -p $(VIEWS_WORK)
	$$(VIEW_ENV) CORNER=$(1) SPEF=$$@ $$(OPENROAD) -no_init -exit flow/parasitics.tcl $$(call view_log,$(1)_parasitics)

$(VIEWS)/%_$(1).lib: $(VIEWS)/%_$(1).spef $(VIEWS_WORK)/%_view.sdc $(STAMPS)/views-%-model_$(1)
	$$(VIEW_ENV) CORNER=$(1) SPEF=$$< VIEW_SDC=$(VIEWS_WORK)/$$*_view.sdc LIB=$$@ \
	  $$(PNR_RUN) flow/views.tcl $$(call view_log,$(1)_model)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

#------------------------------------------------------------------------------
# Constraints by mode
#------------------------------------------------------------------------------

define mode_views
$(STAMPS)/views-%-sdc_$(1): FORCE
	$$(call content_stamp,flow/mode_sdc.tcl flow/kit.tcl sdc/$(1).sdc sdc/common.sdc,THREADS=$(VIEW_THREADS))

$(VIEWS)/%_$(1).sdc: $(VIEWS)/%_slow.spef $(VIEWS)/%_fast.spef $(STAMPS)/views-%-sdc_$(1)
	$$(VIEW_ENV) MODE_SDC=sdc/$(1).sdc HANDOFF_SDC=$$@ SLOW_SPEF=$$(word 1,$$^) FAST_SPEF=$$(word 2,$$^) \
	  $$(OPENROAD) -no_init -exit flow/mode_sdc.tcl $$(call view_log,$(1)_sdc)
	@grep '^reference' $(VIEWS_WORK)/$$*_$(1)_sdc.log
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call mode_views,$(mode))))

# The timing models are written from the function mode without its driving
# cells, which would add the clock port's driver to every arc
$(VIEWS_WORK)/%_view.sdc: $(VIEWS)/%_func.sdc
	sed '/^set_driving_cell /d' $< > $@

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

$(VIEWS_WORK)/%_model_check.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/%_$(corner).lib) $(VIEWS)/%.v $(STAMPS)/views-%-model_check
	VIEWS=$(VIEWS) LEVEL=$* NETLIST=$(VIEWS)/$*.v WORK=$(VIEWS_WORK) \
	  $(STA) -no_init -no_splash -exit flow/check_models.tcl > $(basename $@).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_|clock_to_output)' $(basename $@).log; test $$status -eq 0
	grep -E '^(PASS|FAIL|check_|clock_to_output)' $(basename $@).log > $@
