#==============================================================================
# metal_eco_checks.mk : start placement and masks of the metal-only ECO
#==============================================================================

KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
KIT_LAYER_PROPS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

ECO_START     := $(BUILD)/focus_est_narrow_eco/start_check.txt
ECO_MASKS     := $(BUILD)/checks/focus_est_narrow_eco/masks.txt
ECO_PLACEMENT := eco/narrow_placement.sha256

.PHONY: demo-moved-cell demo-mask-change

# $(call eco_check,COMMAND,RESULT,ITEM) is a single recipe line, so that a
# demonstration can run it with its error ignored. A failed check leaves its
# lines in RESULT with .failed for .txt, so the ECO stage finds no result and
# the next make runs the check again.
define eco_check
mkdir -p $(dir $(2)); rm -f $(2) $(2:.txt=.failed); \
	  $(1) > $(2).next 2>&1; status=$$?; \
	  if [ $$status = 0 ] && grep -q '^PASS $(3) ' $(2).next; then mv $(2).next $(2); cat $(2); \
	  else grep -q '^FAIL ' $(2).next || echo "FAIL run            $(3) check ended with code $$status and no verdict" >> $(2).next; \
	    mv $(2).next $(2:.txt=.failed); cat $(2:.txt=.failed); exit 1; fi
endef

#------------------------------------------------------------------------------
# Placement of the start database
#------------------------------------------------------------------------------

# $(call placement_digest,DEF)
placement_digest = timeout 600 python3 scripts/placement_digest.py $(1) $(ECO_PLACEMENT)

$(ECO_START): $(BUILD)/focus_est_narrow/final.def $(ECO_PLACEMENT) scripts/placement_digest.py
	$(call eco_check,$(call placement_digest,$<),$@,placement)

# The demonstration that the check fails, on a copy of the narrowed DEF with
# one spare cell moved by one site (480 DEF units, 0.48 um) in x: make
# demo-moved-cell ends in an error.
MOVED_CELL  := spare_c05_nand2
MOVED_STEP  := 480
MOVED_START := $(BUILD)/checks/moved_cell/start_check.txt

demo-moved-cell: $(BUILD)/checks/moved_cell/final.def $(ECO_PLACEMENT) scripts/placement_digest.py
	-$(call eco_check,$(call placement_digest,$<),$(MOVED_START),placement)
	@if grep -Hs '^FAIL placement ' $(MOVED_START:.txt=.failed); then \
	  echo "demo-moved-cell: the copy with $(MOVED_CELL) moved one site in x fails the placement digest"; exit 1; fi; \
	  echo "demo-moved-cell: the copy with $(MOVED_CELL) moved one site in x passed the placement digest"

$(BUILD)/checks/moved_cell/final.def: $(BUILD)/focus_est_narrow/final.def scripts/placement_move.py
	@mkdir -p $(@D)
	python3 scripts/placement_move.py $< $@ $(MOVED_CELL) $(MOVED_STEP)

#------------------------------------------------------------------------------
# Masks of the ECO against the narrowed layout
#------------------------------------------------------------------------------

# $(call mask_compare,OLD,NEW)
mask_compare = timeout 1800 $(KLAYOUT_PYTHON) scripts/mask_compare.py $(1) $(2) $(KIT_LAYER_PROPS)

$(ECO_MASKS): $(BUILD)/focus_est_narrow/final.gds $(BUILD)/focus_est_narrow_eco/final.gds scripts/mask_compare.py
	$(call eco_check,$(call mask_compare,$(word 1,$^),$(word 2,$^)),$@,masks)

# The demonstration that the check fails, on a copy of the narrowed GDS with
# one Activ box at the die centre: make demo-mask-change ends in an error.
CHANGED_MASKS := $(BUILD)/checks/mask_change/masks.txt

demo-mask-change: $(BUILD)/focus_est_narrow/final.gds $(BUILD)/checks/mask_change/final.gds scripts/mask_compare.py
	-$(call eco_check,$(call mask_compare,$(word 1,$^),$(word 2,$^)),$(CHANGED_MASKS),masks)
	@if grep -Hs '^FAIL masks .*Activ\.drawing 1/0' $(CHANGED_MASKS:.txt=.failed); then \
	  echo "demo-mask-change: the copy with one Activ box fails the mask comparison on Activ"; exit 1; fi; \
	  echo "demo-mask-change: the copy with one Activ box did not fail the mask comparison on Activ"

$(BUILD)/checks/mask_change/final.gds: $(BUILD)/focus_est_narrow/final.gds scripts/mask_add.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/mask_add.py $< $(KIT_LAYER_PROPS) Activ.drawing $@
