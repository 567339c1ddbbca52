# Block against its timing models

MODELS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MODELS_SCRIPTS := $(MODELS_PROJECT)/scripts/checks
MODELS_CASES := $(MODELS_PROJECT)/tests/cases/models
MODELS_BUILD ?= $(MODELS_PROJECT)/build/models_dev

# Models and the layout they stand for
# Each corner has a late model for max paths and an early one for min paths, next to each other.
MODELS_LIB_SLOW ?= $(MODELS_PROJECT)/build/views/correlator_slow.lib
MODELS_LIB_FAST ?= $(MODELS_PROJECT)/build/views/correlator_fast.lib
MODELS_LIB_SLOW_EARLY ?= $(MODELS_LIB_SLOW:.lib=_early.lib)
MODELS_LIB_FAST_EARLY ?= $(MODELS_LIB_FAST:.lib=_early.lib)
MODELS_FINAL ?= $(MODELS_PROJECT)/build/final
MODELS_SDC ?= $(MODELS_PROJECT)/constraints/func.sdc
MODELS_LIB_DIR ?= $(MODELS_PROJECT)/build/platform/asap7/lib/NLDM
MODELS_MACRO_LIB ?= $(MODELS_PROJECT)/build/platform/macros/fakeregfile_128x64.lib

# Largest optimism of the model in any port group (ps)
MODELS_LIMIT ?= 3

models_compare = $(MODELS_SCRIPTS)/model_compare.sh --final $(MODELS_FINAL) --sdc $(MODELS_SDC) \
  --lib-dir $(MODELS_LIB_DIR) --macro-lib $(MODELS_MACRO_LIB) --limit $(MODELS_LIMIT)

.PHONY: check-models check-models-test

check-models:
	$(models_compare) --lib-slow $(MODELS_LIB_SLOW) --lib-slow-early $(MODELS_LIB_SLOW_EARLY) \
	  --lib-fast $(MODELS_LIB_FAST) --lib-fast-early $(MODELS_LIB_FAST_EARLY) --out $(MODELS_BUILD)

# Run the check on a bad model: it must fail, and with the expected message
# $(1) case name, $(2) expected message (grep -E), $(3) command
define models_expect_fail
	@echo "check-models-test: $(1)"
	@log=$(MODELS_BUILD)/test/$(1).log; \
	if ( $(3) ) > $$log 2>&1; then \
	  tail -5 $$log; echo "check-models-test: FAIL $(1) passed on its bad input"; exit 1; \
	elif ! grep -Eq '$(2)' $$log; then \
	  tail -5 $$log; echo "check-models-test: FAIL $(1) failed without '$(2)'"; exit 1; \
	else \
	  grep -E -m 2 '$(2)' $$log; echo "check-models-test: $(1) fails as it should"; \
	fi
endef

# The bad models are made from the slow pair at hand, and only the slow corner is run
MODELS_TEST := $(MODELS_BUILD)/test

check-models-test:
	@rm -rf $(MODELS_TEST)
	@mkdir -p $(MODELS_TEST)
	$(call models_expect_fail,missing_model,FAIL missing file \S+/missing.lib,\
	  $(models_compare) --lib-slow $(MODELS_TEST)/missing.lib --lib-slow-early $(MODELS_LIB_SLOW_EARLY) \
	  --lib-fast $(MODELS_LIB_FAST) --lib-fast-early $(MODELS_LIB_FAST_EARLY) --out $(MODELS_TEST)/missing_model)
	$(call models_expect_fail,postcard_setup_shift,FAIL postcard_inputs slow setup: the model is [0-9]{3}[0-9]*\.[0-9] ps optimistic,\
	  awk -f $(MODELS_CASES)/postcard_setup_shift.awk $(MODELS_LIB_SLOW) > $(MODELS_TEST)/postcard_setup_shift.lib && \
	  awk -f $(MODELS_CASES)/postcard_setup_shift.awk $(MODELS_LIB_SLOW_EARLY) > $(MODELS_TEST)/postcard_setup_shift_early.lib && \
	  ! cmp -s $(MODELS_LIB_SLOW) $(MODELS_TEST)/postcard_setup_shift.lib && \
	  $(models_compare) --corners slow --lib-slow $(MODELS_TEST)/postcard_setup_shift.lib \
	  --lib-slow-early $(MODELS_TEST)/postcard_setup_shift_early.lib --out $(MODELS_TEST)/postcard_setup_shift)
	$(call models_expect_fail,export_tready_no_arcs,FAIL export_tready slow setup has no path in the model,\
	  sed -f $(MODELS_CASES)/export_tready_no_arcs.sed $(MODELS_LIB_SLOW) > $(MODELS_TEST)/export_tready_no_arcs.lib && \
	  sed -f $(MODELS_CASES)/export_tready_no_arcs.sed $(MODELS_LIB_SLOW_EARLY) > $(MODELS_TEST)/export_tready_no_arcs_early.lib && \
	  ! cmp -s $(MODELS_LIB_SLOW) $(MODELS_TEST)/export_tready_no_arcs.lib && \
	  $(models_compare) --corners slow --lib-slow $(MODELS_TEST)/export_tready_no_arcs.lib \
	  --lib-slow-early $(MODELS_TEST)/export_tready_no_arcs_early.lib --out $(MODELS_TEST)/export_tready_no_arcs)
	$(call models_expect_fail,early_from_late,FAIL export_outputs slow min: the model is [0-9]+\.[0-9] ps optimistic,\
	  sed -f $(MODELS_CASES)/early_from_late.sed $(MODELS_LIB_SLOW) > $(MODELS_TEST)/early_from_late.lib && \
	  ! cmp -s $(MODELS_LIB_SLOW) $(MODELS_TEST)/early_from_late.lib && \
	  $(models_compare) --corners slow --lib-slow $(MODELS_LIB_SLOW) \
	  --lib-slow-early $(MODELS_TEST)/early_from_late.lib --out $(MODELS_TEST)/early_from_late)
	@echo "check-models-test: the check fails on every bad model"
