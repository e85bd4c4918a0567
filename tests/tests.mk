#==============================================================================
# tests.mk : port benches beside the locked testbench
#==============================================================================

include tools/simulation.mk

TEST_DIR      := $(BUILD)/tests
TEST_SEEDS    ?= 1 2
TEST_BENCH    := tb/focus_model.sv tests/patch_set_tb.sv
TEST_MODELS   := $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v
TEST_VARIANTS := $(sort $(basename $(notdir $(wildcard tests/variants/*.patch))))

.PHONY: tests tests-rtl tests-variants $(addprefix tests-variant-,$(TEST_VARIANTS))

tests: tests-rtl tests-variants

SIGNOFF_CHECKS += tests

#------------------------------------------------------------------------------
# Runs
#------------------------------------------------------------------------------

# $(call test_runs,FOLDER,RTL): one run a seed, a line each in FOLDER/results.txt.
# PASS needs exit 0, no mismatch and BENCH PASS as the last line. FAIL needs
# the bench's own BENCH FAIL line, so a run that breaks before it is BROKEN.
define test_runs
	@rm -rf $(1)
	@mkdir -p $(1)
	@for seed in $(TEST_SEEDS); do \
	  log=$(1)/seed_$$seed.log; \
	  $(call simulate,patch_set_tb) -DFUNCTIONAL $(TEST_MODELS) $(2) $(TEST_BENCH) +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS seed $$seed: $$(grep -m 1 '^patches ' $$log)"; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    echo "FAIL seed $$seed: $$(grep -c '^BENCH FAIL' $$log) mismatches, first $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	  else \
	    echo "BROKEN seed $$seed (exit $$status): $$(tail -n 1 $$log)"; \
	  fi; \
	done > $(1)/results.txt
	@cat $(1)/results.txt
endef

#------------------------------------------------------------------------------
# RTL
#------------------------------------------------------------------------------

tests-rtl: $(RTL_FILES) $(TEST_BENCH)
	$(call test_runs,$(TEST_DIR)/rtl,$(RTL_FILES))
	@test $$(grep -c '^PASS ' $(TEST_DIR)/rtl/results.txt) -eq $(words $(TEST_SEEDS))

#------------------------------------------------------------------------------
# Variants
#------------------------------------------------------------------------------

# Each variant is a one-line fault that the locked testbench misses. It is
# caught when at least one seed ends in the bench's own FAIL verdict.
tests-variants: $(addprefix tests-variant-,$(TEST_VARIANTS))

$(addprefix tests-variant-,$(TEST_VARIANTS)): tests-variant-%: tests/variants/%.patch $(RTL_FILES) $(TEST_BENCH)
	rm -rf $(TEST_DIR)/variant_$*
	mkdir -p $(TEST_DIR)/variant_$*
	cp -r rtl $(TEST_DIR)/variant_$*/
	patch -d $(TEST_DIR)/variant_$* -p1 --no-backup-if-mismatch --quiet < $<
	! diff -r -q rtl $(TEST_DIR)/variant_$*/rtl > /dev/null
	$(call test_runs,$(TEST_DIR)/variant_$*/runs,$(addprefix $(TEST_DIR)/variant_$*/,$(RTL_FILES)))
	@if grep -q '^FAIL ' $(TEST_DIR)/variant_$*/runs/results.txt; then \
	  echo "$*: caught"; \
	else \
	  echo "$*: not caught, the bench passes on the variant"; exit 1; \
	fi
