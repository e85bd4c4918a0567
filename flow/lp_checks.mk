#==============================================================================
# lp_checks.mk : comparison and enable checks of the revised line buffer
#==============================================================================

include tools/simulation.mk

LP_CHECK_DIR := $(LP_DIR)/checks
LP_RELEASED  := $(LP_CHECK_DIR)/line_buffer_release.sv

LP_COMPARE_SEEDS    ?= 1 2 3
LP_COMPARE_EPISODES ?= 300
LP_COMPARE_BENCH    := lp/tb/line_tracker.sv lp/tb/enable_count.sv lp/tb/line_buffer_compare_tb.sv

LP_WORKLOAD      := +test=workload +seed=1
LP_ENABLE_BENCH  := lp/tb/line_tracker.sv lp/tb/enable_count.sv lp/tb/line_buffer_enables_tb.sv
LP_NETLIST_BENCH := lp/tb/line_tracker.sv lp/tb/enable_count.sv lp/tb/macro_pins.sv lp/tb/line_buffer_netlist_tb.sv

# Each level's checks read its check folder, patched tree and RTL, the
# comparison's sources and the locked testbench of its tree
LINE_CHECK_DIR_$(LP)     := $(LP_CHECK_DIR)
LINE_CHECK_TREE_$(LP)    := $(LP_TREE)
LINE_CHECK_RTL_$(LP)     := $(LP_RTL_FILES)
LINE_CHECK_COMPARE_$(LP) := rtl/focus_pkg.sv rtl/sram_2p_256x32.sv rtl/pixel_front.sv $(LP_RELEASED) $(LP_COMPARE_BENCH)
LINE_CHECK_BENCH_$(LP)   := $(LP_TREE)/tb/focus_model.sv $(LP_TREE)/tb/focus_est_tb.sv

# The netlist check reads the level's final netlist unless given another
LP_ENABLES_NETLIST ?= $(BUILD)/$(LP)/final.v

# Each variant breaks one rule of the revision, and the checks named beside it
# must fail on it
LP_VARIANTS              := reads_early writes_last writes_both reads_late select_inverted
LP_CATCH_reads_early     := enables
LP_CATCH_writes_last     := enables
LP_CATCH_writes_both     := compare enables
LP_CATCH_reads_late      := compare enables
LP_CATCH_select_inverted := compare

.PHONY: lp-checks lp-compare lp-enables lp-variants $(addprefix lp-variant-,$(LP_VARIANTS))
.PHONY: lp-enables-netlist demo-lp-enables-netlist

lp-checks: lp-compare lp-enables lp-variants

#------------------------------------------------------------------------------
# Runs
#------------------------------------------------------------------------------

# A run passes when the simulator exits with 0 and the last line of its log,
# the testbench's verdict, begins with PASS
lp_verdict = status=$$?; \
  if [ $$status = 0 ] && tail -n 1 $$log | grep -q '^PASS '; then tail -n 1 $$log; \
  else echo "FAIL (exit $$status) $$(tail -n 1 $$log)"; fi

# $(call lp_bench,FOLDER,LINE_BUFFER,CHECK,LEVEL): the comparison testbench, one
# run a seed, judged on CHECK (ports or enables), verdicts in FOLDER/results.txt
define lp_bench
	@rm -rf $(1)
	@mkdir -p $(1)
	@for seed in $(LP_COMPARE_SEEDS); do \
	  log=$(1)/seed_$$seed.log; \
	  $(call simulate,line_buffer_compare_tb) -DFUNCTIONAL $(SRAM_MODELS) $(LINE_CHECK_COMPARE_$(4)) $(2) \
	    +seed=$$seed +episodes=$(LP_COMPARE_EPISODES) +check=$(3) > $$log 2>&1; \
	  $(lp_verdict); \
	done > $(1)/results.txt
	@for seed in $(LP_COMPARE_SEEDS); do sed -n '/^seed /,$$p' $(1)/seed_$$seed.log; done
endef

# $(call lp_period,LEVEL): the core period of the level's tree
lp_period = python3 -c "import json; print(json.load(open('$(LINE_CHECK_TREE_$(1))/design.json'))['clocks'][0]['period_ns'])"

# $(call lp_workload,FOLDER,LINE_BUFFER,LEVEL): the locked testbench's workload
# on the level's tree with LINE_BUFFER in place, verdict in FOLDER/results.txt
define lp_workload
	@rm -rf $(1)
	@mkdir -p $(1)
	@log=$(1)/enables.log; \
	  period=$$($(call lp_period,$(3))); \
	  $(call simulate,line_buffer_enables_tb) -DFUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS) \
	    $(patsubst $(LINE_CHECK_TREE_$(3))/rtl/line_buffer.sv,$(2),$(LINE_CHECK_RTL_$(3))) \
	    $(LINE_CHECK_BENCH_$(3)) $(LP_ENABLE_BENCH) \
	    $(LP_WORKLOAD) +period_ns=$$period > $$log 2>&1; \
	  $(lp_verdict) > $(1)/results.txt
	@sed -n '/^patches started /,$$p' $(1)/enables.log
endef

# $(call lp_compare,FOLDER,LINE_BUFFER,LEVEL): outputs against the released line buffer
define lp_compare
	$(call lp_bench,$(1),$(2),ports,$(3))
endef

# $(call lp_enables,FOLDER,LINE_BUFFER,LEVEL): enables under the workload and
# under framing errors
define lp_enables
	$(call lp_workload,$(1)/workload,$(2),$(3))
	$(call lp_bench,$(1)/framing,$(2),enables,$(3))
	@cat $(1)/workload/results.txt $(1)/framing/results.txt > $(1)/results.txt
endef

# $(call lp_netlist,FOLDER,NETLIST,LEVEL): the workload of the level's locked
# testbench on a final netlist with the kit's cell and SRAM models
define lp_netlist
	@rm -rf $(1)
	@mkdir -p $(1)
	@log=$(1)/enables.log; \
	  period=$$($(call lp_period,$(3))); \
	  start=$$(date +%s); \
	  $(call simulate,line_buffer_netlist_tb) $(GATE_MODELS) $(2) $(LINE_CHECK_BENCH_$(3)) $(LP_NETLIST_BENCH) \
	    $(LP_WORKLOAD) +period_ns=$$period > $$log 2>&1; \
	  $(lp_verdict) > $(1)/results.txt; \
	  echo "$(2): $$(( $$(date +%s) - start )) s" > $(1)/time.txt
	@sed -n '/^patches started /,$$p' $(1)/enables.log
	@cat $(1)/time.txt $(1)/results.txt
	@grep -q '^PASS ' $(1)/results.txt
endef

# $(call lp_release,LINE_BUFFER): the released line buffer under a name of its own
define lp_release
	@mkdir -p $(@D)
	sed 's/^module line_buffer (/module line_buffer_release (/' $(1) > $@.next
	grep -q '^module line_buffer_release (' $@.next
	mv $@.next $@
endef

#------------------------------------------------------------------------------
# Checks of a level
#------------------------------------------------------------------------------

# $(call lp_compare_check,LEVEL)
define lp_compare_check
	$(call lp_compare,$(LINE_CHECK_DIR_$(1))/compare,$(LINE_CHECK_TREE_$(1))/rtl/line_buffer.sv,$(1))
	@cat $(LINE_CHECK_DIR_$(1))/compare/results.txt
	@test $$(grep -c '^PASS ' $(LINE_CHECK_DIR_$(1))/compare/results.txt) -eq $(words $(LP_COMPARE_SEEDS))
endef

# $(call lp_enables_check,LEVEL)
define lp_enables_check
	$(call lp_enables,$(LINE_CHECK_DIR_$(1))/enables,$(LINE_CHECK_TREE_$(1))/rtl/line_buffer.sv,$(1))
	@cat $(LINE_CHECK_DIR_$(1))/enables/results.txt
	@test $$(grep -c '^PASS ' $(LINE_CHECK_DIR_$(1))/enables/results.txt) -eq $(words 1 $(LP_COMPARE_SEEDS))
endef

# $(call lp_variant_check,LEVEL,VARIANT): both checks on a copy of the level's
# line buffer with the variant applied. A check catches a variant only with its
# own FAIL verdict, so a run that breaks before its verdict catches nothing.
define lp_variant_check
	rm -rf $(LINE_CHECK_DIR_$(1))/variant_$(2)
	mkdir -p $(LINE_CHECK_DIR_$(1))/variant_$(2)/rtl
	cp $(LINE_CHECK_TREE_$(1))/rtl/line_buffer.sv $(LINE_CHECK_DIR_$(1))/variant_$(2)/rtl/
	patch -d $(LINE_CHECK_DIR_$(1))/variant_$(2) -p1 --no-backup-if-mismatch --quiet < lp/variants/$(2).patch
	! cmp -s $(LINE_CHECK_TREE_$(1))/rtl/line_buffer.sv $(LINE_CHECK_DIR_$(1))/variant_$(2)/rtl/line_buffer.sv
	$(call lp_compare,$(LINE_CHECK_DIR_$(1))/variant_$(2)/compare,$(LINE_CHECK_DIR_$(1))/variant_$(2)/rtl/line_buffer.sv,$(1))
	$(call lp_enables,$(LINE_CHECK_DIR_$(1))/variant_$(2)/enables,$(LINE_CHECK_DIR_$(1))/variant_$(2)/rtl/line_buffer.sv,$(1))
	@cat $(LINE_CHECK_DIR_$(1))/variant_$(2)/compare/results.txt $(LINE_CHECK_DIR_$(1))/variant_$(2)/enables/results.txt
	@caught=""; \
	  for check in compare enables; do \
	    grep -q '^FAIL .*FAIL line buffer' $(LINE_CHECK_DIR_$(1))/variant_$(2)/$$check/results.txt && caught="$$caught $$check"; \
	  done; \
	  echo "$(2): caught by$${caught:- nothing}, must be caught by $(LP_CATCH_$(2))" | tee $(LINE_CHECK_DIR_$(1))/variant_$(2)/caught.txt; \
	  for check in $(LP_CATCH_$(2)); do \
	    case "$$caught " in *" $$check "*) ;; *) echo "$@: $$check passes on the variant"; exit 1;; esac; \
	  done
endef

#------------------------------------------------------------------------------
# Released line buffer beside the revision
#------------------------------------------------------------------------------

$(LP_RELEASED): rtl/line_buffer.sv
	$(call lp_release,$<)

#------------------------------------------------------------------------------
# Checks of the revision
#------------------------------------------------------------------------------

lp-compare: $(LP_TREE)/design.json $(LP_RELEASED)
	$(call lp_compare_check,$(LP))

lp-enables: $(LP_TREE)/design.json $(LP_RELEASED)
	$(call lp_enables_check,$(LP))

lp-variants: $(addprefix lp-variant-,$(LP_VARIANTS))
	@cat $(foreach variant,$(LP_VARIANTS),$(LP_CHECK_DIR)/variant_$(variant)/caught.txt)

$(addprefix lp-variant-,$(LP_VARIANTS)): lp-variant-%: $(LP_TREE)/design.json $(LP_RELEASED) lp/variants/%.patch
	$(call lp_variant_check,$(LP),$*)

#------------------------------------------------------------------------------
# Macro enables of the final netlist
#------------------------------------------------------------------------------

lp-enables-netlist: $(LP_ENABLES_NETLIST) $(LP_TREE)/design.json $(LP_NETLIST_BENCH)
	$(call lp_netlist,$(LP_CHECK_DIR)/enables_netlist,$<,$(LP))

# The demonstration that the netlist check fails, on a copy of the netlist
# whose plane 0 u_lb1 macro reads at every edge of its clock: make
# demo-lp-enables-netlist ends in an error.
LP_READS_ON := $(LP_CHECK_DIR)/reads_on/final.v

demo-lp-enables-netlist: $(LP_READS_ON) $(LP_TREE)/design.json $(LP_NETLIST_BENCH)
	$(call lp_netlist,$(LP_CHECK_DIR)/reads_on/enables,$<,$(LP))

$(LP_READS_ON): $(LP_ENABLES_NETLIST)
	@mkdir -p $(@D)
	sed '/ \\u_plane_0\.u_line\.u_lb1\.u_macro /,/;$$/ s/\.\(B_MEN\|B_REN\)([^)]*)/.\1(1\x27b1)/' $< > $@.next
	test $$(diff $< $@.next | grep -c '^>') -eq 2
	mv $@.next $@
