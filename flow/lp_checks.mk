#==============================================================================
# lp_checks.mk : comparison and enable checks of the revised line buffer
#==============================================================================

include tools/simulation.mk

LP_CHECK_DIR := $(LP_DIR)/checks
LP_RELEASED  := $(LP_CHECK_DIR)/line_buffer_release.sv
LP_REVISED   := $(LP_TREE)/rtl/line_buffer.sv

LP_COMPARE_SEEDS    ?= 1 2 3
LP_COMPARE_EPISODES ?= 300
LP_COMPARE_SOURCES  := rtl/focus_pkg.sv rtl/sram_2p_256x32.sv rtl/pixel_front.sv $(LP_RELEASED) \
                       lp/tb/line_tracker.sv lp/tb/enable_count.sv lp/tb/line_buffer_compare_tb.sv

LP_WORKLOAD       := +test=workload +seed=1
LP_ENABLE_SOURCES := $(LP_TREE)/tb/focus_model.sv $(LP_TREE)/tb/focus_est_tb.sv \
                     lp/tb/line_tracker.sv lp/tb/enable_count.sv lp/tb/line_buffer_enables_tb.sv

# Each variant breaks one rule of the revision, and the checks named beside it
# must fail on it
LP_VARIANTS              := reads_early writes_last writes_both reads_late select_inverted
LP_CATCH_reads_early     := enables
LP_CATCH_writes_last     := enables
LP_CATCH_writes_both     := compare enables
LP_CATCH_reads_late      := compare enables
LP_CATCH_select_inverted := compare

.PHONY: lp-checks lp-compare lp-enables lp-variants $(addprefix lp-variant-,$(LP_VARIANTS))

lp-checks: lp-compare lp-enables lp-variants

#------------------------------------------------------------------------------
# Runs
#------------------------------------------------------------------------------

# A run passes when the simulator exits with 0 and the last line of its log,
# the testbench's verdict, begins with PASS
lp_verdict = status=$$?; \
  if [ $$status = 0 ] && tail -n 1 $$log | grep -q '^PASS '; then tail -n 1 $$log; \
  else echo "FAIL (exit $$status) $$(tail -n 1 $$log)"; fi

# $(call lp_bench,FOLDER,LINE_BUFFER,CHECK): the comparison testbench, one run
# a seed, judged on CHECK (ports or enables), verdicts in FOLDER/results.txt
define lp_bench
	@rm -rf $(1)
	@mkdir -p $(1)
	@for seed in $(LP_COMPARE_SEEDS); do \
	  log=$(1)/seed_$$seed.log; \
	  $(call simulate,line_buffer_compare_tb) -DFUNCTIONAL $(SRAM_MODELS) $(LP_COMPARE_SOURCES) $(2) \
	    +seed=$$seed +episodes=$(LP_COMPARE_EPISODES) +check=$(3) > $$log 2>&1; \
	  $(lp_verdict); \
	done > $(1)/results.txt
	@for seed in $(LP_COMPARE_SEEDS); do sed -n '/^seed /,$$p' $(1)/seed_$$seed.log; done
endef

# $(call lp_workload,FOLDER,LINE_BUFFER): the locked testbench's workload on the
# revised tree with LINE_BUFFER in place, verdict in FOLDER/results.txt
define lp_workload
	@rm -rf $(1)
	@mkdir -p $(1)
	@log=$(1)/enables.log; \
	  period=$$(python3 -c "import json; print(json.load(open('$(LP_TREE)/design.json'))['clocks'][0]['period_ns'])"); \
	  $(call simulate,line_buffer_enables_tb) -DFUNCTIONAL $(SRAM_MODELS) $(CELL_MODELS) \
	    $(patsubst $(LP_REVISED),$(2),$(LP_RTL_FILES)) $(LP_ENABLE_SOURCES) \
	    $(LP_WORKLOAD) +period_ns=$$period > $$log 2>&1; \
	  $(lp_verdict) > $(1)/results.txt
	@sed -n '/^patches started /,$$p' $(1)/enables.log
endef

# $(call lp_compare,FOLDER,LINE_BUFFER): outputs against the released line buffer
define lp_compare
	$(call lp_bench,$(1),$(2),ports)
endef

# $(call lp_enables,FOLDER,LINE_BUFFER): enables under the workload and under framing errors
define lp_enables
	$(call lp_workload,$(1)/workload,$(2))
	$(call lp_bench,$(1)/framing,$(2),enables)
	@cat $(1)/workload/results.txt $(1)/framing/results.txt > $(1)/results.txt
endef

#------------------------------------------------------------------------------
# Released line buffer beside the revision
#------------------------------------------------------------------------------

$(LP_RELEASED): rtl/line_buffer.sv
	@mkdir -p $(@D)
	sed 's/^module line_buffer (/module line_buffer_release (/' $< > $@.next
	grep -q '^module line_buffer_release (' $@.next
	mv $@.next $@

#------------------------------------------------------------------------------
# Checks of the revision
#------------------------------------------------------------------------------

lp-compare: $(LP_TREE)/design.json $(LP_RELEASED)
	$(call lp_compare,$(LP_CHECK_DIR)/compare,$(LP_REVISED))
	@cat $(LP_CHECK_DIR)/compare/results.txt
	@test $$(grep -c '^PASS ' $(LP_CHECK_DIR)/compare/results.txt) -eq $(words $(LP_COMPARE_SEEDS))

lp-enables: $(LP_TREE)/design.json $(LP_RELEASED)
	$(call lp_enables,$(LP_CHECK_DIR)/enables,$(LP_REVISED))
	@cat $(LP_CHECK_DIR)/enables/results.txt
	@test $$(grep -c '^PASS ' $(LP_CHECK_DIR)/enables/results.txt) -eq $(words 1 $(LP_COMPARE_SEEDS))

#------------------------------------------------------------------------------
# Variants that the checks must catch
#------------------------------------------------------------------------------

# A check catches a variant only with its own FAIL verdict, so a run that
# breaks before its verdict catches nothing
lp-variants: $(addprefix lp-variant-,$(LP_VARIANTS))
	@cat $(foreach variant,$(LP_VARIANTS),$(LP_CHECK_DIR)/variant_$(variant)/caught.txt)

$(addprefix lp-variant-,$(LP_VARIANTS)): lp-variant-%: $(LP_TREE)/design.json $(LP_RELEASED) lp/variants/%.patch
	rm -rf $(LP_CHECK_DIR)/variant_$*
	mkdir -p $(LP_CHECK_DIR)/variant_$*/rtl
	cp $(LP_REVISED) $(LP_CHECK_DIR)/variant_$*/rtl/
	patch -d $(LP_CHECK_DIR)/variant_$* -p1 --no-backup-if-mismatch --quiet < lp/variants/$*.patch
	! cmp -s $(LP_REVISED) $(LP_CHECK_DIR)/variant_$*/rtl/line_buffer.sv
	$(call lp_compare,$(LP_CHECK_DIR)/variant_$*/compare,$(LP_CHECK_DIR)/variant_$*/rtl/line_buffer.sv)
	$(call lp_enables,$(LP_CHECK_DIR)/variant_$*/enables,$(LP_CHECK_DIR)/variant_$*/rtl/line_buffer.sv)
	@cat $(LP_CHECK_DIR)/variant_$*/compare/results.txt $(LP_CHECK_DIR)/variant_$*/enables/results.txt
	@caught=""; \
	  for check in compare enables; do \
	    grep -q '^FAIL .*FAIL line buffer' $(LP_CHECK_DIR)/variant_$*/$$check/results.txt && caught="$$caught $$check"; \
	  done; \
	  echo "$*: caught by$${caught:- nothing}, must be caught by $(LP_CATCH_$*)" | tee $(LP_CHECK_DIR)/variant_$*/caught.txt; \
	  for check in $(LP_CATCH_$*); do \
	    case "$$caught " in *" $$check "*) ;; *) echo "lp-variant-$*: $$check passes on the variant"; exit 1;; esac; \
	  done
