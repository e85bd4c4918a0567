#==============================================================================
# metal_eco_checks.mk : start database and masks of the metal-only ECO
#==============================================================================

KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
KIT_LAYER_PROPS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

ECO_START      := $(BUILD)/focus_est_narrow_eco/start_check.txt
ECO_MASKS      := $(BUILD)/checks/focus_est_narrow_eco/masks.txt
ECO_PLACEMENT  := eco/narrow_placement.sha256
ECO_WIRING     := eco/narrow_wiring.sha256
ECO_GDS_LAYERS := eco/narrow_gds_layers.txt

.PHONY: demo-moved-cell demo-moved-wire demo-mask-change

# $(call eco_check,COMMAND,RESULT,ITEMS) is a single recipe line, so that a
# demonstration can run it with its error ignored. It passes when COMMAND
# ends in 0 and gives a PASS line for every item. A failed check leaves its
# lines in RESULT with .failed for .txt, so the ECO stage finds no result and
# the next make runs the check again.
define eco_check
mkdir -p $(dir $(2)); rm -f $(2) $(2:.txt=.failed); \
	  $(1) > $(2).next 2>&1; status=$$?; verdicts=yes; \
	  for item in $(3); do grep -q "^PASS $$item " $(2).next || verdicts=no; done; \
	  if [ $$status = 0 ] && [ $$verdicts = yes ]; then mv $(2).next $(2); cat $(2); \
	  else grep -q '^FAIL ' $(2).next || echo "FAIL run            $(3) check ended with code $$status and no verdict" >> $(2).next; \
	    mv $(2).next $(2:.txt=.failed); cat $(2:.txt=.failed); exit 1; fi
endef

#------------------------------------------------------------------------------
# Placement and wiring of the start database
#------------------------------------------------------------------------------

START_ITEMS := placement wiring

# $(call start_digests,DEF) runs both digests, the second also when the first
# fails, and ends in 0 only if both pass
start_digests = { timeout 600 python3 scripts/placement_digest.py $(1) $(ECO_PLACEMENT); placement=$$?; \
	  timeout 600 python3 scripts/wiring_digest.py $(1) $(ECO_WIRING); wiring=$$?; \
	  [ $$placement = 0 ] && [ $$wiring = 0 ]; }
START_SCRIPTS := scripts/placement_digest.py scripts/wiring_digest.py

$(ECO_START): $(BUILD)/focus_est_narrow/final.def $(ECO_PLACEMENT) $(ECO_WIRING) $(START_SCRIPTS)
	$(call eco_check,$(call start_digests,$<),$@,$(START_ITEMS))

# The demonstration that the check fails, on a copy of the narrowed DEF with
# one spare cell moved by one site (480 DEF units, 0.48 um) in x: make
# demo-moved-cell ends in an error.
MOVED_CELL  := spare_c05_nand2
MOVED_STEP  := 480
MOVED_START := $(BUILD)/checks/moved_cell/start_check.txt

demo-moved-cell: $(BUILD)/checks/moved_cell/final.def $(ECO_PLACEMENT) $(ECO_WIRING) $(START_SCRIPTS)
	-$(call eco_check,$(call start_digests,$<),$(MOVED_START),$(START_ITEMS))
	@if grep -Hs '^FAIL placement ' $(MOVED_START:.txt=.failed); then \
	  echo "demo-moved-cell: the copy with $(MOVED_CELL) moved one site in x fails the placement digest"; exit 1; fi; \
	  echo "demo-moved-cell: the copy with $(MOVED_CELL) moved one site in x passed the placement digest"

$(BUILD)/checks/moved_cell/final.def: $(BUILD)/focus_est_narrow/final.def scripts/placement_move.py
	@mkdir -p $(@D)
	python3 scripts/placement_move.py $< $@ $(MOVED_CELL) $(MOVED_STEP)

# The same on a copy with one wire segment of a signal net moved by one track
# pitch, 480 DEF units in x for a vertical segment or 420 in y for a
# horizontal one: make demo-moved-wire ends in an error.
MOVED_NET        := _00001_
TRACK_PITCH_X    := 480
TRACK_PITCH_Y    := 420
MOVED_WIRE_START := $(BUILD)/checks/moved_wire/start_check.txt

demo-moved-wire: $(BUILD)/checks/moved_wire/final.def $(ECO_PLACEMENT) $(ECO_WIRING) $(START_SCRIPTS)
	-$(call eco_check,$(call start_digests,$<),$(MOVED_WIRE_START),$(START_ITEMS))
	@if grep -Hs '^FAIL wiring ' $(MOVED_WIRE_START:.txt=.failed); then \
	  echo "demo-moved-wire: the copy with one segment of $(MOVED_NET) moved one track fails the wiring digest"; exit 1; fi; \
	  echo "demo-moved-wire: the copy with one segment of $(MOVED_NET) moved one track passed the wiring digest"

$(BUILD)/checks/moved_wire/final.def: $(BUILD)/focus_est_narrow/final.def scripts/wiring_move.py
	@mkdir -p $(@D)
	python3 scripts/wiring_move.py $< $@ $(MOVED_NET) $(TRACK_PITCH_X) $(TRACK_PITCH_Y)

#------------------------------------------------------------------------------
# Masks of the ECO against the narrowed layout
#------------------------------------------------------------------------------

# The reference is the committed table of layer digests of the released
# narrowed GDS. MASK_XOR_GDS, when given (for example the narrowed
# final.gds), adds the XOR area of each layer against that GDS.
MASK_XOR_GDS ?=
MASK_SCRIPTS := scripts/mask_compare.py scripts/gds_layer_digest.py

# $(call mask_compare,NEW)
mask_compare = timeout 1800 $(KLAYOUT_PYTHON) scripts/mask_compare.py $(ECO_GDS_LAYERS) $(1) $(KIT_LAYER_PROPS) $(MASK_XOR_GDS)

$(ECO_MASKS): $(BUILD)/focus_est_narrow_eco/final.gds $(ECO_GDS_LAYERS) $(MASK_SCRIPTS) $(MASK_XOR_GDS)
	$(call eco_check,$(call mask_compare,$<),$@,masks)

# The demonstration that the check fails, on a copy of the narrowed GDS with
# one Activ box at the die centre: make demo-mask-change ends in an error.
CHANGED_MASKS := $(BUILD)/checks/mask_change/masks.txt

demo-mask-change: $(BUILD)/checks/mask_change/final.gds $(ECO_GDS_LAYERS) $(MASK_SCRIPTS) $(MASK_XOR_GDS)
	-$(call eco_check,$(call mask_compare,$<),$(CHANGED_MASKS),masks)
	@if grep -Hs '^FAIL masks .*Activ\.drawing 1/0' $(CHANGED_MASKS:.txt=.failed); then \
	  echo "demo-mask-change: the copy with one Activ box fails the mask comparison on Activ"; exit 1; fi; \
	  echo "demo-mask-change: the copy with one Activ box did not fail the mask comparison on Activ"

$(BUILD)/checks/mask_change/final.gds: $(BUILD)/focus_est_narrow/final.gds scripts/mask_add.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/mask_add.py $< $(KIT_LAYER_PROPS) Activ.drawing $@
