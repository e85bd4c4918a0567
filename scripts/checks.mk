#==============================================================================
# checks.mk : own checks of both outlines beside sign-off
#==============================================================================

include tools/simulation.mk

OPENROAD ?= openroad

CHECK_DIR     := $(BUILD)/checks
CLOCK_CORNERS := slow typical fast
GATE_MODELS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SRAM_MODELS)

SCAN_CHECKS     := $(addprefix check-scan-,$(LEVELS))
RESET_CHECKS    := check-reset-rtl $(addprefix check-reset-,$(LEVELS))
CLOCK_CHECKS    := $(foreach level,$(LEVELS),$(addprefix check-clocks-$(level)-,$(CLOCK_CORNERS)))
WORKLOAD_CHECKS := $(addprefix check-workload-,$(LEVELS))
TM2_CHECKS      := $(addprefix check-tm2-,$(LEVELS))
# A level with a spare plan of its own has its spare check beside its other
# rules (flow/narrow_lp.mk)
SPARE_PLAN_LEVELS := focus_est_narrow_lp
SPARE_CHECKS    := $(addprefix check-spares-,$(filter-out $(SPARE_PLAN_LEVELS),$(LEVELS)))

.PHONY: checks check-scan check-reset check-clocks check-pins check-pins-narrow check-pins-fast check-pins-lp check-pins-nlp check-workload check-tm2 check-spares
.PHONY: demo-reset-cut demo-tm2-added demo-spares-fault demo-clock-slew
.PHONY: $(SCAN_CHECKS) $(RESET_CHECKS) $(CLOCK_CHECKS) $(WORKLOAD_CHECKS) $(TM2_CHECKS) $(SPARE_CHECKS)
.SECONDEXPANSION:

checks: check-scan check-reset check-clocks check-pins check-workload check-tm2 check-spares

#------------------------------------------------------------------------------
# Scan shift through every chain
#------------------------------------------------------------------------------

check-scan: $(SCAN_CHECKS)

$(SCAN_CHECKS): check-scan-%: $(BUILD)/%/final.v $(BUILD)/%/scan_chains.csv tb/scan_shift_tb.sv
	@mkdir -p $(CHECK_DIR)/$*
	tclsh scripts/scan_shift.tcl $(BUILD)/$*/scan_chains.csv $(CHECK_DIR)/$*/scan_shift.log \
	  $(call simulate,scan_shift_tb) $(GATE_MODELS) $< tb/scan_shift_tb.sv \
	  | tee $(CHECK_DIR)/$*/scan_shift.txt; exit $${PIPESTATUS[0]}

#------------------------------------------------------------------------------
# Control outputs known after reset
#------------------------------------------------------------------------------

check-reset: $(RESET_CHECKS)

# $(call reset_known,NAME,SOURCES)
define reset_known
	@mkdir -p $(CHECK_DIR)/$(1)
	tclsh scripts/reset_known.tcl $(CHECK_DIR)/$(1)/reset_known.log \
	  $(call simulate,reset_known_tb) $(GATE_MODELS) $(2) tb/reset_known_tb.sv \
	  | tee $(CHECK_DIR)/$(1)/reset_known.txt; exit $${PIPESTATUS[0]}
endef

check-reset-rtl: $(RTL_FILES) tb/reset_known_tb.sv
	$(call reset_known,rtl,$(RTL_FILES))

$(addprefix check-reset-,$(LEVELS)): check-reset-%: $(BUILD)/%/final.v tb/reset_known_tb.sv
	$(call reset_known,$*,$<)

# The demonstration that the check fails, on a copy of the base netlist whose
# core reset input drives nothing: make demo-reset-cut ends in an error.
demo-reset-cut: $(CHECK_DIR)/cut/final.v
	$(call reset_known,cut,$<)

$(CHECK_DIR)/cut/final.v: $(BUILD)/focus_est/final.v
	@mkdir -p $(@D)
	sed "s/(core_rst_n)/(1'b1)/" $< > $@
	! cmp -s $< $@

#------------------------------------------------------------------------------
# Clock insertion, skew and slew at each corner
#------------------------------------------------------------------------------

check-clocks: $(CLOCK_CHECKS)

# The speed grade holds its east-port registers' insertion delay, with the late
# derate, to 2.4 ns at the slow corner. The other levels and corners report it.
PORT_INSERTION_LIMIT_focus_est_fast := 2.4
port_insertion = $(if $(and $(PORT_INSERTION_LIMIT_$(1)),$(filter slow,$(2))),PORT_INSERTION_LIMIT=$(PORT_INSERTION_LIMIT_$(1)))

# The low-power revision holds every pin of its tree to the slew bound, the
# released levels their clock pins
TREE_SLEW_focus_est_lp := all
TREE_SLEW_focus_est_narrow_lp := all
tree_slew = $(if $(TREE_SLEW_$(1)),TREE_SLEW=$(TREE_SLEW_$(1)))

# The other levels print their mean arrivals and port registers beside the
# base's, which they read from the base's report of the same corner. The next
# stepping's chip is balanced to revision 1.2, so that level reads its report.
BASE_LEVEL := focus_est
CLOCK_REFERENCE_focus_est_narrow_lp := focus_est_narrow_eco
clock_reference  = $(or $(CLOCK_REFERENCE_$(1)),$(BASE_LEVEL))
base_clock_log   = $(if $(filter-out $(BASE_LEVEL),$(1)),BASE_CLOCK_LOG=$(CHECK_DIR)/$(call clock_reference,$(1))/clocks_$(2).log)
base_clock_check = $(if $(filter-out $(BASE_LEVEL),$(1)),check-clocks-$(call clock_reference,$(1))-$(2))

$(CLOCK_CHECKS): level = $(word 1,$(subst -, ,$*))
$(CLOCK_CHECKS): corner = $(word 2,$(subst -, ,$*))
$(CLOCK_CHECKS): check-clocks-%: $(BUILD)/$$(word 1,$$(subst -, ,$$*))/final.def scripts/clock_report.tcl \
  scripts/clock_slew_bound.py flow/extract.tcl $$(call base_clock_check,$$(word 1,$$(subst -, ,$$*)),$$(word 2,$$(subst -, ,$$*)))
	@mkdir -p $(CHECK_DIR)/$(level)
	$(call clock_report,$(CHECK_DIR)/$(level),$(corner),$<,$(LEVEL_ENV_$(level)) \
	  $(call port_insertion,$(level),$(corner)) $(call base_clock_log,$(level),$(corner)) $(call tree_slew,$(level)))

# $(call clock_report,DIR,CORNER,DEF,ENV)
# The function mode's run extracts the parasitics and the shift mode's run
# reads them again for the slews alone, so the two run one after the other
define clock_report
	$(4) CORNER=$(2) DEF=$(3) SPEF=$(1)/$(2).spef MODE_SDC=sdc/func.sdc \
	  timeout 1800 $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl \
	  > $(1)/clocks_$(2).log 2>&1; status=$$?; \
	$(4) CORNER=$(2) DEF=$(3) SPEF=$(1)/$(2).spef MODE_SDC=sdc/shift.sdc SLEW_ONLY=1 \
	  timeout 1800 $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl \
	  > $(1)/clocks_$(2)_shift.log 2>&1; shift_status=$$?; \
	grep -hE '^(PASS|FAIL|INFO) ' $(1)/clocks_$(2).log $(1)/clocks_$(2)_shift.log > $(1)/clocks_$(2).txt; \
	[ $$status = 0 ] || echo "FAIL run $(2) func clock report ended with code $$status" >> $(1)/clocks_$(2).txt; \
	[ $$shift_status = 0 ] || echo "FAIL run $(2) shift clock report ended with code $$shift_status" >> $(1)/clocks_$(2).txt; \
	cat $(1)/clocks_$(2).txt; [ $$status = 0 ] && [ $$shift_status = 0 ]
endef

# The demonstration that the slew check fails, on a copy of the base layout
# in which a leaf buffer that clocks eight flip-flops is a sg13g2_buf_1:
# make demo-clock-slew ends in an error.
demo-clock-slew: $(CHECK_DIR)/weak_leaf/final.def scripts/clock_report.tcl scripts/clock_slew_bound.py flow/extract.tcl
	$(call clock_report,$(CHECK_DIR)/weak_leaf,typical,$<,)

# The leaf is one of the longest, 35 fF of wire. The sg13g2_buf_1 is turned
# by 180 degrees and moved 1.44 um east, so that its pins lie under the vias
# of the routed clock nets and the extraction keeps both nets connected.
$(CHECK_DIR)/weak_leaf/final.def: $(BUILD)/focus_est/final.def
	@mkdir -p $(@D)
	sed -E 's/^( *- clkbuf_leaf_52__00756_ )sg13g2_buf_4 (.*) \( 901920 1447740 \) N ;/\1sg13g2_buf_1 \2 ( 903360 1447740 ) S ;/' $< > $@
	! cmp -s $< $@

#------------------------------------------------------------------------------
# Pins against the base
#------------------------------------------------------------------------------

check-pins: check-pins-narrow check-pins-fast check-pins-lp check-pins-nlp

check-pins-narrow: $(BUILD)/focus_est/final.def $(BUILD)/focus_est_narrow/final.def
	@mkdir -p $(CHECK_DIR)
	tclsh scripts/pin_match.tcl $(BUILD)/focus_est/final.def $(BUILD)/focus_est_narrow/final.def | tee $(CHECK_DIR)/pin_match.txt; exit $${PIPESTATUS[0]}

# The speed grade keeps the base's die and every pin unchanged
check-pins-fast: $(BUILD)/focus_est/final.def $(BUILD)/focus_est_fast/final.def
	@mkdir -p $(CHECK_DIR)
	tclsh scripts/pin_match.tcl $(BUILD)/focus_est/final.def $(BUILD)/focus_est_fast/final.def same \
	  | tee $(CHECK_DIR)/pin_match_fast.txt; exit $${PIPESTATUS[0]}

# So does the low-power revision
check-pins-lp: $(BUILD)/focus_est/final.def $(BUILD)/focus_est_lp/final.def
	@mkdir -p $(CHECK_DIR)
	tclsh scripts/pin_match.tcl $(BUILD)/focus_est/final.def $(BUILD)/focus_est_lp/final.def same \
	  | tee $(CHECK_DIR)/pin_match_lp.txt; exit $${PIPESTATUS[0]}

# The next stepping keeps the released narrowed revision's die and every pin
check-pins-nlp: $(BUILD)/focus_est_narrow/final.def $(BUILD)/focus_est_narrow_lp/final.def
	@mkdir -p $(CHECK_DIR)
	tclsh scripts/pin_match.tcl $(BUILD)/focus_est_narrow/final.def $(BUILD)/focus_est_narrow_lp/final.def same \
	  | tee $(CHECK_DIR)/pin_match_nlp.txt; exit $${PIPESTATUS[0]}

#------------------------------------------------------------------------------
# Throughput and patch latency of the final netlists
#------------------------------------------------------------------------------

check-workload: $(WORKLOAD_CHECKS)

$(WORKLOAD_CHECKS): check-workload-%: $(BUILD)/%/final.v $$(DESIGN_FILE_$$*)
	@mkdir -p $(CHECK_DIR)/$*
	$(LEVEL_ENV_$*) DESIGN=$(or $(DESIGN_FILE_$*),design.json) \
	  tclsh scripts/workload.tcl signoff/$*.limits.toml $(CHECK_DIR)/$*/workload.log \
	  $(call simulate,focus_est_tb) $(GATE_MODELS) $< $(or $(BENCH_SOURCES_$*),tb/focus_model.sv tb/focus_est_tb.sv) \
	  | tee $(CHECK_DIR)/$*/workload.txt; exit $${PIPESTATUS[0]}

#------------------------------------------------------------------------------
# No TopMetal2 in the final GDS
#------------------------------------------------------------------------------

KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
KIT_LAYER_PROPS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

check-tm2: $(TM2_CHECKS)

# $(call topmetal2_count,NAME,GDS)
define topmetal2_count
	@mkdir -p $(CHECK_DIR)/$(1)
	$(KLAYOUT_PYTHON) scripts/topmetal2_count.py $(2) $(KIT_LAYER_PROPS) 2>&1 \
	  | tee $(CHECK_DIR)/$(1)/topmetal2.txt; exit $${PIPESTATUS[0]}
endef

$(TM2_CHECKS): check-tm2-%: $(BUILD)/%/final.gds scripts/topmetal2_count.py
	$(call topmetal2_count,$*,$<)

# The demonstration that the check fails, on a copy of the base GDS with one
# TopMetal2 box at the die centre: make demo-tm2-added ends in an error.
demo-tm2-added: $(CHECK_DIR)/tm2_added/final.gds
	$(call topmetal2_count,tm2_added,$<)

$(CHECK_DIR)/tm2_added/final.gds: $(BUILD)/focus_est/final.gds scripts/topmetal2_add.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/topmetal2_add.py $< $(KIT_LAYER_PROPS) $@

#------------------------------------------------------------------------------
# Spare cells open, tied and within reach
#------------------------------------------------------------------------------

check-spares: $(SPARE_CHECKS) $(addprefix check-spares-,$(filter $(SPARE_PLAN_LEVELS),$(LEVELS)))

# $(call spare_check,NAME,DEF,SPARES_DEF[,SETTINGS]) is a single recipe line, so
# that a demonstration can run it with its error ignored
define spare_check
mkdir -p $(CHECK_DIR)/$(1); \
	  $(4) DEF=$(2) SPARES_DEF=$(3) LEVEL=$(1) timeout 600 $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_spares.tcl \
	  > $(CHECK_DIR)/$(1)/spares.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|check_spares) ' $(CHECK_DIR)/$(1)/spares.log > $(CHECK_DIR)/$(1)/spares.txt; \
	  grep -q '^check_spares ' $(CHECK_DIR)/$(1)/spares.txt \
	    || { echo "FAIL run check_spares ended with code $$status and no summary" >> $(CHECK_DIR)/$(1)/spares.txt; status=1; }; \
	  cat $(CHECK_DIR)/$(1)/spares.txt; exit $$status
endef

$(SPARE_CHECKS): check-spares-%: $(BUILD)/%/final.def $(BUILD)/%/spares.def scripts/check_spares.tcl
	$(call spare_check,$*,$<,$(BUILD)/$*/spares.def)

# The demonstration that the check fails, on two copies of the base DEF, one
# without spare_c05_nand2 and one with the output of spare_c09_nor2 on a
# signal net: make demo-spares-fault ends in an error when both fail on the
# item named.
SPARE_FAULTS := $(CHECK_DIR)/spares_missing/final.def $(CHECK_DIR)/spares_connected/final.def

demo-spares-fault: $(SPARE_FAULTS) $(BUILD)/focus_est/spares.def scripts/check_spares.tcl
	-$(call spare_check,spares_missing,$(word 1,$^),$(BUILD)/focus_est/spares.def)
	-$(call spare_check,spares_connected,$(word 2,$^),$(BUILD)/focus_est/spares.def)
	@found=0; \
	  grep -H '^FAIL spares/inventory ' $(CHECK_DIR)/spares_missing/spares.txt && found=$$((found + 1)); \
	  grep -H '^FAIL spares/outputs ' $(CHECK_DIR)/spares_connected/spares.txt && found=$$((found + 1)); \
	  if [ $$found = 2 ]; then echo "demo-spares-fault: both copies fail, on spares/inventory and spares/outputs"; exit 1; fi; \
	  echo "demo-spares-fault: $$((2 - found)) of 2 copies passed the item that their fault should fail"

$(CHECK_DIR)/spares_missing/final.def: $(BUILD)/focus_est/final.def scripts/spares_fault.py
	@mkdir -p $(@D)
	python3 scripts/spares_fault.py remove $< $@ spare_c05_nand2

$(CHECK_DIR)/spares_connected/final.def: $(BUILD)/focus_est/final.def scripts/spares_fault.py
	@mkdir -p $(@D)
	python3 scripts/spares_fault.py connect $< $@ spare_c09_nor2 Y

SIGNOFF_CHECKS += check-scan check-reset check-clocks check-pins check-workload check-tm2 check-spares $(DECAP_DIR)/droop_delay.csv

#------------------------------------------------------------------------------
# Decoupling cells and budget
#------------------------------------------------------------------------------

DECAP_DIR := $(BUILD)/decap
TYP_LIB   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: $(addprefix decap-budget-,$(LEVELS))

# Capacitance and leakage of the kit's decap cells at the three corners, by
# simulation of the kit's SPICE netlists
$(DECAP_DIR)/decap_cells.csv: scripts/decap_cells.sh scripts/decap_cell.sp
	@mkdir -p $(@D)
	scripts/decap_cells.sh $(DECAP_DIR) $@.next > $(DECAP_DIR)/decap_cells.log 2>&1 \
	  || { tail -20 $(DECAP_DIR)/decap_cells.log; exit 1; }
	mv $@.next $@

# Delay of a NAND2 chain at the slow corner against supply droop
$(DECAP_DIR)/droop_delay.csv: scripts/droop_delay.sh scripts/droop_delay.sp
	@mkdir -p $(@D)
	scripts/droop_delay.sh $(DECAP_DIR) $@.next > $(DECAP_DIR)/droop_delay.log 2>&1 \
	  || { tail -20 $(DECAP_DIR)/droop_delay.log; exit 1; }
	mv $@.next $@
	cat $@

# The budget reads the workload power of the level's sign-off report, so make
# signoff runs it after each sign-off
$(addprefix decap-budget-,$(LEVELS)): decap-budget-%: $(BUILD)/%/final.def $(DECAP_DIR)/decap_cells.csv $(DECAP_DIR)/droop_delay.csv \
  $(VIEWS)/%_typ.spef scripts/decap_budget.py
	python3 scripts/decap_budget.py $(BUILD)/$*/final.def $(DECAP_DIR)/decap_cells.csv \
	  $(BUILD)/signoff/$*/report.json $(VIEWS)/$*_typ.spef $(TYP_LIB) $(DECAP_DIR)/droop_delay.csv \
	  | tee $(DECAP_DIR)/budget_$*.txt; exit $${PIPESTATUS[0]}

#------------------------------------------------------------------------------
# SRAM paths by class
#------------------------------------------------------------------------------

SRAM_REPORTS := $(foreach level,$(LEVELS),$(foreach corner,slow fast,$(BUILD)/checks/$(level)/sram_paths_$(corner).txt))

.PHONY: report-sram
report-sram: $(SRAM_REPORTS)

$(BUILD)/checks/%/sram_paths_slow.txt $(BUILD)/checks/%/sram_paths_fast.txt: check-clocks-%-slow check-clocks-%-fast scripts/sram_paths.tcl
	for corner in slow fast; do \
	  $(LEVEL_ENV_$*) CORNER=$$corner DEF=$(BUILD)/$*/final.def SPEF=$(BUILD)/checks/$*/$$corner.spef MODE_SDC=sdc/func.sdc \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/sram_paths.tcl \
	    > $(BUILD)/checks/$*/sram_paths_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(corner|slow|fast) ' $(BUILD)/checks/$*/sram_paths_$$corner.log > $(BUILD)/checks/$*/sram_paths_$$corner.txt; \
	  cat $(BUILD)/checks/$*/sram_paths_$$corner.txt; \
	done
