#==============================================================================
# lp_capture.mk : capture-mode check of the inferred clock gates
#==============================================================================

include tools/simulation.mk

LP_CAPTURE_DIR     := $(LP_DIR)/capture
LP_CAPTURE_NETLIST ?= $(BUILD)/$(LP)/final.v
LP_CAPTURE_CHAINS  := $(BUILD)/$(LP)/scan_chains.csv
LP_CAPTURE_INPUTS  := $(LP_CAPTURE_CHAINS) lp/tb/gate_capture_tb.sv scripts/gate_capture.tcl

.PHONY: check-capture-lp demo-capture-open

# $(call gate_capture,NAME,NETLIST): hold and load of the chosen banks, run in
# $(LP_CAPTURE_DIR)/NAME
define gate_capture
	@mkdir -p $(LP_CAPTURE_DIR)/$(1)
	tclsh scripts/gate_capture.tcl check $(LP_CAPTURE_CHAINS) $(2) $(LP_CAPTURE_DIR)/$(1) \
	  $(call simulate,gate_capture_tb) $(GATE_MODELS) $(2) lp/tb/gate_capture_tb.sv \
	  | tee $(LP_CAPTURE_DIR)/$(1)/gate_capture.txt; exit $${PIPESTATUS[0]}
endef

#------------------------------------------------------------------------------
# Gated banks hold and load in capture
#------------------------------------------------------------------------------

check-capture-lp: $(LP_CAPTURE_NETLIST) $(LP_CAPTURE_INPUTS)
	$(call gate_capture,check,$<)

# The demonstration that the check fails, on a copy of the netlist whose chosen
# gates have SCE on test_mode and so run open in capture: make
# demo-capture-open ends in an error.
demo-capture-open: $(LP_CAPTURE_DIR)/open/netlist.v $(LP_CAPTURE_INPUTS)
	$(call gate_capture,open,$<)

$(LP_CAPTURE_DIR)/open/netlist.v: $(LP_CAPTURE_NETLIST) $(LP_CAPTURE_CHAINS) scripts/gate_capture.tcl FORCE
	@mkdir -p $(@D)
	tclsh scripts/gate_capture.tcl open $(LP_CAPTURE_CHAINS) $< $@
	! cmp -s $< $@
