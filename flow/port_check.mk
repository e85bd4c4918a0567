#==============================================================================
# port_check.mk : port slacks against the base's mean clock arrival
#==============================================================================

PORT_BASE      := focus_est
PORT_LEVELS    := focus_est focus_est_lp focus_est_narrow_lp
PORT_CORNERS   := slow typ fast
PORT_MODES     := func shift
PORT_CHECK_DIR := $(BUILD)/checks
PORT_CHECKS    := $(foreach level,$(PORT_LEVELS),$(addprefix check-ports-$(level)-,$(PORT_CORNERS)))
PORT_DEMOS     := $(addprefix demo-ports-shifted-,$(PORT_CORNERS))
NLP_PORT_DEMOS := $(addprefix demo-ports-shifted-nlp-,$(PORT_CORNERS))
PORT_INPUTS    := scripts/port_check.tcl flow/kit.tcl $(addprefix sdc/,$(addsuffix .sdc,$(PORT_MODES) common))

# The next stepping's chip is balanced to the released revision 1.2, so that
# level's ports count from revision 1.2's mean
PORT_REFERENCE_focus_est_narrow_lp := focus_est_narrow_eco
port_reference = $(or $(PORT_REFERENCE_$(1)),$(PORT_BASE))

# Sign-off's parasitics by corner
PORT_SPEF_slow := slow_1p08V_125C
PORT_SPEF_typ  := typ_1p20V_25C
PORT_SPEF_fast := fast_1p32V_m40C

.PHONY: $(addprefix check-ports-,$(PORT_LEVELS)) $(PORT_CHECKS) demo-ports-shifted $(PORT_DEMOS)
.PHONY: demo-ports-shifted-nlp $(NLP_PORT_DEMOS)

# The revisions take a released level's place on the chip, so make signoff
# checks their ports against that level's mean as well as their own
SIGNOFF_CHECKS += check-ports-focus_est_lp check-ports-focus_est_narrow_lp

# $(call port_sessions,LEVEL,CORNER,FOLDER[,SETTINGS]): both modes of one
# corner, a session each, into FOLDER/ports_CORNER.txt and .log
define port_sessions
	@mkdir -p $(3)
	@rm -f $(3)/ports_$(2).log
	status=0; for mode in $(PORT_MODES); do \
	  $(4) LEVEL=$(1) CORNER=$(2) MODE=$$mode WORK=$(3) DEF=$(BUILD)/$(1)/final.def \
	    SPEF=$(BUILD)/signoff/$(1)/parasitics/$(PORT_SPEF_$(2)).spef \
	    CLOCKS=$(VIEWS_WORK)/$(1)_clocks_$(2).txt BASE_CLOCKS=$(VIEWS_WORK)/$(call port_reference,$(1))_clocks_$(2).txt \
	    timeout 1800 $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/port_check.tcl >> $(3)/ports_$(2).log 2>&1 \
	    || { echo "FAIL run $(2) $$mode port check ended with code $$?" >> $(3)/ports_$(2).log; status=1; }; \
	done; \
	grep -E '^(PASS|FAIL|INFO) ' $(3)/ports_$(2).log > $(3)/ports_$(2).txt; \
	cat $(3)/ports_$(2).txt; exit $$status
endef

#------------------------------------------------------------------------------
# Port slacks of each level
#------------------------------------------------------------------------------

# The base's own check has d = 0 and gives sign-off's port slacks again. Both
# read sign-off's parasitics, so they wait for that level's sign-off run.
define level_ports
check-ports-$(1): $(addprefix check-ports-$(1)-,$(PORT_CORNERS))

$(addprefix check-ports-$(1)-,$(PORT_CORNERS)): check-ports-$(1)-%: $(PORT_INPUTS) \
  $(VIEWS_WORK)/$(1)_clocks_%.txt $(VIEWS_WORK)/$$(call port_reference,$(1))_clocks_%.txt | signoff-$(1)
	$$(call port_sessions,$(1),$$*,$(PORT_CHECK_DIR)/$(1))
endef

$(foreach level,$(PORT_LEVELS),$(eval $(call level_ports,$(level))))

#------------------------------------------------------------------------------
# Demonstration of a failing port check
#------------------------------------------------------------------------------

# The revision's check with the base's means 0.3 ns earlier, so that every
# input loses 0.3 ns of hold: make demo-ports-shifted ends in an error.
PORT_DEMO_DIR := $(PORT_CHECK_DIR)/focus_est_lp/shifted

demo-ports-shifted: $(PORT_DEMOS)

$(PORT_DEMOS): demo-ports-shifted-%: $(PORT_INPUTS) \
  $(VIEWS_WORK)/focus_est_lp_clocks_%.txt $(VIEWS_WORK)/$(PORT_BASE)_clocks_%.txt | signoff-focus_est_lp
	$(call port_sessions,focus_est_lp,$*,$(PORT_DEMO_DIR),BASE_MEAN_SHIFT=-0.3)

# The next stepping's check with revision 1.2's means 0.3 ns earlier: make
# demo-ports-shifted-nlp ends in an error.
NLP_PORT_DEMO_DIR := $(PORT_CHECK_DIR)/focus_est_narrow_lp/shifted

demo-ports-shifted-nlp: $(NLP_PORT_DEMOS)

$(NLP_PORT_DEMOS): demo-ports-shifted-nlp-%: $(PORT_INPUTS) \
  $(VIEWS_WORK)/focus_est_narrow_lp_clocks_%.txt $(VIEWS_WORK)/focus_est_narrow_eco_clocks_%.txt | signoff-focus_est_narrow_lp
	$(call port_sessions,focus_est_narrow_lp,$*,$(NLP_PORT_DEMO_DIR),BASE_MEAN_SHIFT=-0.3)
