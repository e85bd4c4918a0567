#==============================================================================
# metal_eco.mk : patched tree and metal-only change of the narrowed revision
#==============================================================================

ECO_LEVEL     := focus_est_narrow_eco
ECO_DIR       := $(BUILD)/$(ECO_LEVEL)
ECO_TREE      := $(BUILD)/eco/tree
ECO_PATCH     := eco/hold_z.patch
ECO_CHANGE    := eco/hold_z_change.tcl
ECO_SYNTH_DIR := $(BUILD)/eco/synth
ECO_NARROW    := $(BUILD)/focus_est_narrow

# The patch applies to a copy of these, and never to the checkout
ECO_FROZEN    := $(RTL_FILES) doc/specification.rst doc/interface.rst tb/focus_model.sv tb/focus_est_tb.sv design.json
ECO_RTL_FILES := $(addprefix $(ECO_TREE)/,$(RTL_FILES))

.PHONY: eco eco-tree eco-lint eco-bench eco-synth eco-bench-1_1 eco-change

eco: eco-bench eco-synth $(ECO_DIR)/change.def

#------------------------------------------------------------------------------
# Patched tree
#------------------------------------------------------------------------------

eco-tree: $(ECO_TREE)/design.json

$(STAMPS)/eco-tree: FORCE
	$(call content_stamp,$(ECO_FROZEN) $(ECO_PATCH),)

$(ECO_TREE)/design.json: $(STAMPS)/eco-tree
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp --parents $(ECO_FROZEN) $(ECO_TREE)/
	patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)

# Sign-off reads the patched tree through a design file of its own
$(BUILD)/eco/design.json: $(ECO_TREE)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py $< $(ECO_TREE) $@

eco-lint: $(ECO_TREE)/design.json
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -DFUNCTIONAL --top-module focus_est \
	  scripts/lint.vlt $(ECO_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS)

# The bench reads the design file of the folder that it runs in
eco-bench: $(ECO_TREE)/design.json
	cd $(ECO_TREE) && tclsh $(CURDIR)/scripts/bench.tcl $(CURDIR)/$(BUILD)/eco/bench \
	  $(SRAM_MODELS) $(abspath $(CELL_MODELS))

#------------------------------------------------------------------------------
# Patched RTL synthesized afresh
#------------------------------------------------------------------------------

eco-synth: $(ECO_SYNTH_DIR)/focus_est.v

$(STAMPS)/eco-synth: $(ECO_TREE)/design.json FORCE
	$(call content_stamp,$(ECO_RTL_FILES) tools/synth.tcl sdc/func.sdc sdc/common.sdc,PREDICTOR_TAPS=$(PREDICTOR_TAPS))

# The synthesis command names its run record by SYNTH_DIR
$(ECO_SYNTH_DIR)/focus_est.v: SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/focus_est.v: $(STAMPS)/eco-synth
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) PREDICTOR_TAPS=$(PREDICTOR_TAPS) RTL_FILES="$(ECO_RTL_FILES)" \
	  $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	tclsh scripts/cell_report.tcl $@ $(SLOW_CELLS) > $(ECO_SYNTH_DIR)/cells.txt

#------------------------------------------------------------------------------
# New bench cases on the release 1.1 narrowed netlist
#------------------------------------------------------------------------------

# They must fail there, since that netlist has no CONTROL: make eco-bench-1_1
# ends in an error when every new case fails
ECO_NEW_TESTS ?= $(shell cat eco/new_tests.txt)

eco-bench-1_1: $(ECO_TREE)/design.json $(ECO_NARROW)/final.v
	@mkdir -p $(BUILD)/eco/bench_1_1
	-cd $(ECO_TREE) && tclsh $(CURDIR)/scripts/eco_bench_netlist.tcl $(CURDIR)/$(BUILD)/eco/bench_1_1 \
	  "$(ECO_NEW_TESTS)" $(call simulate,focus_est_tb) $(GATE_MODELS) $(CURDIR)/$(ECO_NARROW)/final.v \
	  tb/focus_model.sv tb/focus_est_tb.sv > $(CURDIR)/$(BUILD)/eco/bench_1_1/results.txt 2>&1
	@cat $(BUILD)/eco/bench_1_1/results.txt
	@passed=$$(grep -c '^PASS ' $(BUILD)/eco/bench_1_1/results.txt); \
	  failed=$$(grep -c '^FAIL ' $(BUILD)/eco/bench_1_1/results.txt); \
	  echo "eco-bench-1_1: $$failed of $(words $(ECO_NEW_TESTS)) new cases fail on the release 1.1 netlist, $$passed pass"; \
	  [ $$failed -ne $(words $(ECO_NEW_TESTS)) ] || exit 1

#------------------------------------------------------------------------------
# New read cases on unqualified variants of the patched RTL
#------------------------------------------------------------------------------

# Each variant takes a qualifier off the read terms, and the case named
# beside it must fail on it: make eco-variants ends in an error when a case
# passes on its variant
ECO_VARIANTS      := tile slot late
ECO_VARIANT_tile  := tile_read_order/hold
ECO_VARIANT_slot  := control_wait/hold
ECO_VARIANT_late  := control_adjacent/hold

.PHONY: eco-variants $(addprefix eco-variant-,$(ECO_VARIANTS))

eco-variants: $(addprefix eco-variant-,$(ECO_VARIANTS))

$(addprefix eco-variant-,$(ECO_VARIANTS)): eco-variant-%: $(ECO_TREE)/design.json eco/variants/%.patch
	rm -rf $(BUILD)/eco/variant_$*
	mkdir -p $(BUILD)/eco/variant_$*
	cp -r $(ECO_TREE)/. $(BUILD)/eco/variant_$*/tree
	patch -d $(BUILD)/eco/variant_$*/tree -p1 --no-backup-if-mismatch --quiet < eco/variants/$*.patch
	-cd $(BUILD)/eco/variant_$*/tree && tclsh $(CURDIR)/scripts/eco_bench_netlist.tcl $(CURDIR)/$(BUILD)/eco/variant_$*/logs \
	  "$(ECO_VARIANT_$*)" $(call simulate,focus_est_tb) $(SRAM_MODELS) $(abspath $(CELL_MODELS)) $(RTL_FILES) \
	  tb/focus_model.sv tb/focus_est_tb.sv > $(CURDIR)/$(BUILD)/eco/variant_$*/results.txt 2>&1
	@cat $(BUILD)/eco/variant_$*/results.txt
	@! grep -q '^PASS ' $(BUILD)/eco/variant_$*/results.txt && grep -q '^FAIL ' $(BUILD)/eco/variant_$*/results.txt \
	  && echo "eco-variant-$*: $(ECO_VARIANT_$*) fails on the variant, as it must" \
	  || { echo "eco-variant-$*: $(ECO_VARIANT_$*) does not fail on the variant"; exit 1; }

#------------------------------------------------------------------------------
# Change on the released narrowed layout
#------------------------------------------------------------------------------

# Connections on spare cells, from the release 1.1 narrowed database, which
# must match the committed placement digest
eco-change: $(ECO_DIR)/change.def

$(STAMPS)/eco-edit: $(ECO_NARROW)/final.odb $(ECO_START) FORCE
	$(call content_stamp,flow/metal_eco.tcl flow/kit.tcl $(ECO_CHANGE) $(ECO_PLACEMENT) $(ECO_WIRING) scripts/wiring_digest.py $(ECO_NARROW)/final.def $(ECO_NARROW)/scan_chains.csv,THREADS=$(LAYOUT_THREADS))

$(ECO_DIR)/edited.def: $(STAMPS)/eco-edit
	@mkdir -p $(@D)
	RESULTS=$(ECO_DIR) THREADS=$(LAYOUT_THREADS) START_DB=$(ECO_NARROW)/final.odb START_DIGEST=$(ECO_PLACEMENT) START_WIRING=$(ECO_WIRING) \
	  CHANGE=$(ECO_CHANGE) SCAN_CHAINS=$(ECO_NARROW)/scan_chains.csv \
	  $(PNR_RUN) flow/metal_eco.tcl > $(ECO_DIR)/edit.log 2>&1 || { tail -20 $(ECO_DIR)/edit.log; exit 1; }
	grep -E '^(metal_eco|gate|spares left)' $(ECO_DIR)/edit.log

# Every other net's wires are held while the changed nets are routed
$(ECO_DIR)/held.def: $(ECO_DIR)/edited.def flow/eco_wires.py
	python3 flow/eco_wires.py hold $< $(ECO_DIR)/nets_changed.txt $(ECO_DIR)/taps.txt $(ECO_DIR)/macros.txt \
	  $@ $(ECO_DIR)/taps_chosen.txt

$(ECO_DIR)/routed.def: $(ECO_DIR)/held.def flow/metal_eco_route.tcl $(ROUTE_HOOKS)
	RESULTS=$(ECO_DIR) THREADS=$(LAYOUT_THREADS) ROUTE_HOOKS=$(ROUTE_HOOKS) $(PNR_RUN) flow/metal_eco_route.tcl > $(ECO_DIR)/route.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/route.log; exit 1; }
	@if [ -s $(ECO_DIR)/route_drc.rpt ]; then \
	  echo "eco: the changed nets did not route clean, $$(grep -c '^violation type' $(ECO_DIR)/route_drc.rpt) violations left"; \
	  grep '^Violations left' $(ECO_DIR)/route.log; rm -f $@; exit 1; fi

$(ECO_DIR)/change.def: $(ECO_DIR)/routed.def flow/eco_wires.py flow/metal_eco_finish.tcl
	python3 flow/eco_wires.py splice $(ECO_DIR)/edited.def $< $(ECO_DIR)/nets_changed.txt $(ECO_DIR)/taps_chosen.txt $@
	RESULTS=$(ECO_DIR) THREADS=$(LAYOUT_THREADS) $(PNR_RUN) flow/metal_eco_finish.tcl > $(ECO_DIR)/finish.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/finish.log; exit 1; }

# The changed netlist against the patched RTL
.PHONY: eco-equiv
eco-equiv: $(BUILD)/eco/equiv_change/verdict

$(BUILD)/eco/equiv_change/verdict: $(ECO_DIR)/change.v $(ECO_SYNTH_DIR)/focus_est.v tools/equivalence.tcl
	$(EQUIV_RUN) $< $(@D) $(PREDICTOR_TAPS) $(ECO_SYNTH_DIR)/stages $(ECO_RTL_FILES)

#------------------------------------------------------------------------------
# Final views of the changed layout
#------------------------------------------------------------------------------

# Explicit rules, since the layout's pattern rules would lay out the ECO level
# from a netlist
$(ECO_DIR)/change.v $(ECO_DIR)/change.odb: $(ECO_DIR)/change.def ;

$(ECO_DIR)/final.def: $(ECO_DIR)/change.def
	cp $< $@

$(ECO_DIR)/final.v: $(ECO_DIR)/change.v
	cp $< $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds_merge.py
	$(KLAYOUT_PYTHON) flow/gds_merge.py $< $@ > $(ECO_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds_merge.log; exit 1; }

$(ECO_DIR)/scan_chains.csv $(ECO_DIR)/spares_used.csv: $(ECO_DIR)/edited.def ;

# Picture of the change at 1.5 um a pixel: used spares in red, and in blue
# every routing statement that the released narrowed layout lacks
.PHONY: eco-map
eco-map: $(ECO_DIR)/eco_map.png

$(ECO_DIR)/eco_map.png: $(ECO_NARROW)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/spares_used.csv scripts/eco_map.py scripts/cell_map.py
	python3 scripts/eco_map.py $(ECO_NARROW)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/spares_used.csv $@ 1.5

# Ports and pins are the narrowed revision's
define eco_pins
$(ECO_DIR)/pins_$(1).txt: $(ECO_NARROW)/pins_$(1).txt
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach edge,west north east south,$(eval $(call eco_pins,$(edge))))

#------------------------------------------------------------------------------
# Net table of the change
#------------------------------------------------------------------------------

# Worst setup slack and largest capacitance of the nets in ECO_NET_LIST, on
# the release 1.1 narrowed layout (before) and the changed layout (after),
# each read with the slow-corner parasitics and the effective constraints
# that its sign-off wrote, so make signoff comes first. Run 17's table in
# section 3 comes from make eco-net-table. A net not found, or a figure not
# read, ends the session in an error.
ECO_NET_LIST   := eco/net_table_nets.txt
ECO_NET_TABLE  := $(BUILD)/eco/net_table.txt
ECO_NET_CORNER := slow_1p08V_125C

eco_net_spef = $(BUILD)/signoff/$(1)/parasitics/$(ECO_NET_CORNER).spef
eco_net_sdc  = $(BUILD)/signoff/$(1)/timing/func/$(ECO_NET_CORNER)/effective.sdc

.PHONY: eco-net-table
eco-net-table: $(ECO_NET_TABLE)

# $(call eco_net_side,LABEL,LEVEL)
define eco_net_side
$(BUILD)/eco/net_table_$(1).txt: $(BUILD)/$(2)/final.def $(call eco_net_spef,$(2)) $(call eco_net_sdc,$(2)) \
  $(ECO_NET_LIST) scripts/net_table.tcl flow/kit.tcl
	@mkdir -p $$(@D)
	@if [ $(BUILD)/$(2)/final.def -nt $(call eco_net_spef,$(2)) ]; then \
	  echo "eco-net-table: $(BUILD)/$(2)/final.def is newer than its sign-off parasitics, run make signoff first"; exit 1; fi
	DEF=$(BUILD)/$(2)/final.def SDC=$(call eco_net_sdc,$(2)) SPEF=$(call eco_net_spef,$(2)) NETS=$(ECO_NET_LIST) LABEL=$(1) \
	  timeout 1800 $$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/net_table.tcl > $$(@:.txt=.log) 2>&1; status=$$$$?; \
	  grep -E '^(net|net_table|FAIL) ' $$(@:.txt=.log) > $$@.next; \
	  if [ $$$$status = 0 ]; then mv $$@.next $$@; cat $$@; else cat $$@.next; grep -q '^net_table ' $$@.next || tail -3 $$(@:.txt=.log); \
	    rm -f $$@.next; exit 1; fi
endef

$(eval $(call eco_net_side,before,focus_est_narrow))
$(eval $(call eco_net_side,after,$(ECO_LEVEL)))

# Both sides a net a row, slack to 1 ps and capacitance to 0.1 fF
$(ECO_NET_TABLE): $(BUILD)/eco/net_table_before.txt $(BUILD)/eco/net_table_after.txt
	awk '$$1 != "net" { next } \
	  FILENAME == ARGV[1] { order[++count] = $$3; slack[$$3] = $$4; cap[$$3] = $$5; pins[$$3] = $$6; next } \
	  { after_slack[$$3] = $$4; after_cap[$$3] = $$5; after_pins[$$3] = $$6 } \
	  END { printf "%-24s %10s %8s %5s %10s %8s %5s\n", "net", "before_ns", "fF", "pins", "after_ns", "fF", "pins"; \
	    for (i = 1; i <= count; i++) { net = order[i]; \
	      if (!(net in after_slack)) { print "eco-net-table: " net " has no after figures" > "/dev/stderr"; exit 1 } \
	      printf "%-24s %10.3f %8.1f %5d %10.3f %8.1f %5d\n", net, slack[net], cap[net], pins[net], \
	        after_slack[net], after_cap[net], after_pins[net] } }' \
	  $^ > $@.next && mv $@.next $@ || { rm -f $@.next; exit 1; }
	@cat $@

#------------------------------------------------------------------------------
# Own checks of the ECO level
#------------------------------------------------------------------------------

.PHONY: check-workload-$(ECO_LEVEL) check-pins-$(ECO_LEVEL)

# The workload runs the patched testbench, whose ID is that of revision 2
check-workload-$(ECO_LEVEL): $(ECO_DIR)/final.v $(ECO_TREE)/design.json
	@mkdir -p $(CHECK_DIR)/$(ECO_LEVEL)
	tclsh scripts/workload.tcl signoff/$(ECO_LEVEL).limits.toml $(CHECK_DIR)/$(ECO_LEVEL)/workload.log \
	  $(call simulate,focus_est_tb) $(GATE_MODELS) $< $(ECO_TREE)/tb/focus_model.sv $(ECO_TREE)/tb/focus_est_tb.sv \
	  | tee $(CHECK_DIR)/$(ECO_LEVEL)/workload.txt; exit $${PIPESTATUS[0]}

check-pins-$(ECO_LEVEL): $(BUILD)/focus_est/final.def $(ECO_DIR)/final.def
	@mkdir -p $(CHECK_DIR)
	tclsh scripts/pin_match.tcl $^ | tee $(CHECK_DIR)/pin_match_eco.txt; exit $${PIPESTATUS[0]}

# Scan shift through the changed chain, reset, and the clock tree at each
# corner, as for the outlines
.PHONY: check-scan-$(ECO_LEVEL) check-reset-$(ECO_LEVEL) $(addprefix check-clocks-$(ECO_LEVEL)-,$(CLOCK_CORNERS))

check-scan-$(ECO_LEVEL): $(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.csv tb/scan_shift_tb.sv
	@mkdir -p $(CHECK_DIR)/$(ECO_LEVEL)
	tclsh scripts/scan_shift.tcl $(ECO_DIR)/scan_chains.csv $(CHECK_DIR)/$(ECO_LEVEL)/scan_shift.log \
	  $(call simulate,scan_shift_tb) $(GATE_MODELS) $< tb/scan_shift_tb.sv \
	  | tee $(CHECK_DIR)/$(ECO_LEVEL)/scan_shift.txt; exit $${PIPESTATUS[0]}

check-reset-$(ECO_LEVEL): $(ECO_DIR)/final.v tb/reset_known_tb.sv
	$(call reset_known,$(ECO_LEVEL),$<)

$(addprefix check-clocks-$(ECO_LEVEL)-,$(CLOCK_CORNERS)): check-clocks-$(ECO_LEVEL)-%: $(ECO_DIR)/final.def scripts/clock_report.tcl flow/extract.tcl
	@mkdir -p $(CHECK_DIR)/$(ECO_LEVEL)
	CORNER=$* DEF=$< SPEF=$(CHECK_DIR)/$(ECO_LEVEL)/$*.spef MODE_SDC=sdc/func.sdc \
	  timeout 1800 $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl \
	  > $(CHECK_DIR)/$(ECO_LEVEL)/clocks_$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO) ' $(CHECK_DIR)/$(ECO_LEVEL)/clocks_$*.log > $(CHECK_DIR)/$(ECO_LEVEL)/clocks_$*.txt; \
	  cat $(CHECK_DIR)/$(ECO_LEVEL)/clocks_$*.txt; exit $$status

.PHONY: eco-checks
eco-checks: check-scan-$(ECO_LEVEL) check-reset-$(ECO_LEVEL) $(addprefix check-clocks-$(ECO_LEVEL)-,$(CLOCK_CORNERS)) \
  check-workload-$(ECO_LEVEL) check-pins-$(ECO_LEVEL) $(ECO_MASKS)

#------------------------------------------------------------------------------
# Sign-off of the ECO level
#------------------------------------------------------------------------------

# Beside the outlines' sign-offs in make signoff, with the change's own checks
SIGNOFF_CHECKS += eco-checks eco-map

signoff-$(ECO_LEVEL): $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_SYNTH_DIR)/focus_est.v \
  $(BUILD)/eco/design.json $(VIEWS)/$(ECO_LEVEL)_typ.spef
	@mkdir -p $(BUILD)
	$(SIGNOFF) run signoff/$(ECO_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$(ECO_LEVEL).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|N/A|SIGNOFF) ' $(BUILD)/signoff_$(ECO_LEVEL).log; exit $$status
