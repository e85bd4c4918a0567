#==============================================================================
# release_digests.mk : final layouts of the released levels held to committed digests
#==============================================================================

# The placement and wiring of the base, narrowed, speed grade, low-power and
# next stepping final DEFs and the layer digests of the six released GDS
# files must stay exactly as released: release 1.3 (run 20, whose three
# earlier levels are those of run 17), the low-power revision of release 1.4
# (run 24) and the next stepping of release 1.5 (run 26). The narrowed
# level's references are those that the metal-only ECO starts from (eco/),
# the others are under release/.

KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
KIT_LAYER_PROPS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

RELEASE_DIGESTS ?= $(BUILD)/checks/release_digests

.PHONY: check-release-digests demo-moved-buffer

#------------------------------------------------------------------------------
# Items and their references
#------------------------------------------------------------------------------

# An item is LEVEL.KIND: placement or wiring of the level's final.def, or
# layers of its final.gds. RELEASE_INPUT_ITEM, when given, names another file
# for an item (the demonstration below gives a copy).
RELEASE_ITEMS ?= focus_est.placement focus_est.wiring focus_est_narrow.placement focus_est_narrow.wiring \
                 focus_est_fast.placement focus_est_fast.wiring focus_est_lp.placement focus_est_lp.wiring \
                 focus_est.layers focus_est_narrow.layers focus_est_narrow_eco.layers focus_est_fast.layers \
                 focus_est_lp.layers focus_est_narrow_lp.placement focus_est_narrow_lp.wiring \
                 focus_est_narrow_lp.layers

RELEASE_REF_focus_est.placement         := release/focus_est_placement.sha256
RELEASE_REF_focus_est.wiring            := release/focus_est_wiring.sha256
RELEASE_REF_focus_est.layers            := release/focus_est_gds_layers.txt
RELEASE_REF_focus_est_narrow.placement  := eco/narrow_placement.sha256
RELEASE_REF_focus_est_narrow.wiring     := eco/narrow_wiring.sha256
RELEASE_REF_focus_est_narrow.layers     := eco/narrow_gds_layers.txt
RELEASE_REF_focus_est_narrow_eco.layers := release/focus_est_narrow_eco_gds_layers.txt
RELEASE_REF_focus_est_fast.placement    := release/focus_est_fast_placement.sha256
RELEASE_REF_focus_est_fast.wiring       := release/focus_est_fast_wiring.sha256
RELEASE_REF_focus_est_fast.layers       := release/focus_est_fast_gds_layers.txt
RELEASE_REF_focus_est_lp.placement      := release/focus_est_lp_placement.sha256
RELEASE_REF_focus_est_lp.wiring         := release/focus_est_lp_wiring.sha256
RELEASE_REF_focus_est_lp.layers         := release/focus_est_lp_gds_layers.txt
RELEASE_REF_focus_est_narrow_lp.placement := release/focus_est_narrow_lp_placement.sha256
RELEASE_REF_focus_est_narrow_lp.wiring    := release/focus_est_narrow_lp_wiring.sha256
RELEASE_REF_focus_est_narrow_lp.layers    := release/focus_est_narrow_lp_gds_layers.txt

release_level = $(firstword $(subst ., ,$(1)))
release_kind  = $(lastword $(subst ., ,$(1)))
release_input = $(or $(RELEASE_INPUT_$(1)),$(BUILD)/$(call release_level,$(1))/final.$(if $(filter layers,$(call release_kind,$(1))),gds,def))

RELEASE_INPUTS  = $(sort $(foreach item,$(RELEASE_ITEMS),$(call release_input,$(item))))
RELEASE_REFS    = $(foreach item,$(RELEASE_ITEMS),$(RELEASE_REF_$(item)))
RELEASE_SCRIPTS := scripts/placement_digest.py scripts/wiring_digest.py scripts/gds_layer_digest.py scripts/gds_layer_check.py

# $(call release_KIND,INPUT,REFERENCE,DIR/ITEM): the command of one item,
# which prints 'PASS KIND ' when the input equals the reference
release_placement = timeout 600 python3 scripts/placement_digest.py $(1) $(2)
release_wiring    = timeout 600 python3 scripts/wiring_digest.py $(1) $(2)
release_layers    = timeout 1800 $(KLAYOUT_PYTHON) scripts/gds_layer_check.py $(1) $(KIT_LAYER_PROPS) $(2) $(3).table

#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------

# $(call release_check,DIR,ITEMS) is a single recipe line, so that a
# demonstration can run it with its error ignored. The items run side by
# side, each into DIR/ITEM.log (a GDS's table into DIR/ITEM.table). An item
# passes when its command ends in 0 and prints its PASS line. DIR/summary.txt
# gets a PASS or FAIL line an item and a count; the line ends in 1 if any
# item failed, after all of them ran.
define release_check
mkdir -p $(1); rm -f $(1)/summary.txt $(addprefix $(1)/,$(addsuffix .log,$(2)) $(addsuffix .status,$(2)) $(addsuffix .table,$(2))); \
	  start=$$(date +%s); \
	  $(foreach item,$(2),{ $(call release_$(call release_kind,$(item)),$(call release_input,$(item)),$(RELEASE_REF_$(item)),$(1)/$(item)) \
	    > $(1)/$(item).log 2>&1; echo $$? > $(1)/$(item).status; } & ) wait; \
	  failed=0; \
	  for item in $(2); do kind=$${item##*.}; status=$$(cat $(1)/$$item.status 2>/dev/null || echo none); \
	    if [ "$$status" = 0 ] && grep -q "^PASS $$kind " $(1)/$$item.log; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    message=$$(grep -m1 "^$$verdict $$kind " $(1)/$$item.log | sed "s/^$$verdict $$kind *//"); \
	    printf '%s %-32s %s\n' $$verdict $$item "$${message:-check ended with code $$status and no verdict, see $(1)/$$item.log}" >> $(1)/summary.txt; \
	  done; \
	  echo "release_digests: $$(( $(words $(2)) - failed )) of $(words $(2)) items passed, $$failed failed, $$(( $$(date +%s) - start )) s" >> $(1)/summary.txt; \
	  cat $(1)/summary.txt; [ $$failed = 0 ]
endef

# make check-release-digests runs every item, goes on after a miss and
# fails at the end if any item missed
check-release-digests: $(RELEASE_INPUTS) $(RELEASE_REFS) $(RELEASE_SCRIPTS)
	@$(call release_check,$(RELEASE_DIGESTS),$(RELEASE_ITEMS))

#------------------------------------------------------------------------------
# Demonstration on a moved buffer
#------------------------------------------------------------------------------

# The check on a copy of each listed level's final DEF with the root buffer of
# core_clk (sg13g2_buf_16) moved by one site (480 DEF units, 0.48 um) in x.
# make demo-moved-buffer ends in an error when the placement digest of every
# level reports the difference, and names the levels it missed otherwise. A
# placement item that failed without comparing a digest (an unreadable DEF,
# say) does not count as a catch.
MOVED_BUFFER        := clkbuf_0_core_clk
MOVED_BUFFER_STEP   := 480
MOVED_BUFFER_DIR    := $(RELEASE_DIGESTS)_moved_buffer
MOVED_BUFFER_LEVELS := focus_est focus_est_fast focus_est_lp focus_est_narrow_lp
MOVED_BUFFER_ITEMS  := $(foreach level,$(MOVED_BUFFER_LEVELS),$(level).placement $(level).wiring)
MOVED_BUFFER_COPIES := $(foreach level,$(MOVED_BUFFER_LEVELS),$(MOVED_BUFFER_DIR)/$(level)/final.def)

$(foreach item,$(MOVED_BUFFER_ITEMS),$(eval demo-moved-buffer: RELEASE_INPUT_$(item) = $(MOVED_BUFFER_DIR)/$(call release_level,$(item))/final.def))

demo-moved-buffer: $(MOVED_BUFFER_COPIES) $(foreach item,$(MOVED_BUFFER_ITEMS),$(RELEASE_REF_$(item))) $(RELEASE_SCRIPTS)
	-@$(call release_check,$(MOVED_BUFFER_DIR),$(MOVED_BUFFER_ITEMS))
	@missed=; for level in $(MOVED_BUFFER_LEVELS); do \
	  grep -Hs "^FAIL $$level\.placement .* differs from " $(MOVED_BUFFER_DIR)/summary.txt || missed="$$missed $$level"; done; \
	  if [ -z "$$missed" ]; then \
	    echo "demo-moved-buffer: with $(MOVED_BUFFER) moved $(MOVED_BUFFER_STEP) DEF units in x the placement digest fails on $(MOVED_BUFFER_LEVELS)"; exit 1; fi; \
	  echo "demo-moved-buffer: with $(MOVED_BUFFER) moved $(MOVED_BUFFER_STEP) DEF units in x the placement digest passes on$$missed"

$(MOVED_BUFFER_COPIES): $(MOVED_BUFFER_DIR)/%/final.def: $(BUILD)/%/final.def scripts/placement_move.py
	@mkdir -p $(@D)
	@grep -qE '^ *- $(MOVED_BUFFER) sg13g2_buf_[0-9]+ ' $< || { echo "$(MOVED_BUFFER) is no sg13g2_buf_* instance of $<"; exit 1; }
	python3 scripts/placement_move.py $< $@ $(MOVED_BUFFER) $(MOVED_BUFFER_STEP)

#------------------------------------------------------------------------------
# What the top Makefile reads
#------------------------------------------------------------------------------

SIGNOFF_CHECKS += check-release-digests
