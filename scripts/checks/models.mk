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

# Drivers of the data inputs and loads of the outputs (fF)
# BUFx4 and 5 fF are the integration notes' own. The models are calibrated at other drivers and
# loads, so the others show how the models follow input slew and output load.
MODELS_DRIVERS ?= BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R
MODELS_LOADS ?= 2 5 15

# Drivers of the clock pins, each with the other ports as in the SDC
# The models do not follow the clock pins' slew, so these show how far that slew may stray.
MODELS_CLOCK_DRIVERS ?= BUFx2_ASAP7_75t_R BUFx8_ASAP7_75t_R

# Threads of each session, two corners side by side
MODELS_THREADS ?= 2

models_compare = $(MODELS_SCRIPTS)/model_compare.sh --final $(MODELS_FINAL) --sdc $(MODELS_SDC) \
  --lib-dir $(MODELS_LIB_DIR) --macro-lib $(MODELS_MACRO_LIB) --limit $(MODELS_LIMIT) \
  --drivers "$(MODELS_DRIVERS)" --loads "$(MODELS_LOADS)" --clock-drivers "$(MODELS_CLOCK_DRIVERS)" \
  --threads $(MODELS_THREADS)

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

# The bad models are made from the slow pair at hand, and only the slow corner is run. The block
# is timed once, with the pair at hand, which must pass, and every bad pair is compared with that
# timing.
MODELS_TEST := $(MODELS_BUILD)/test
MODELS_REFERENCE := $(MODELS_TEST)/reference
models_compare_slow = $(models_compare) --corners slow --block-results $(MODELS_REFERENCE)

# Slews of the calibration's top, for the model whose setup and hold ignore the input slew
MODELS_CALIBRATION ?= $(dir $(MODELS_LIB_SLOW))calibration/top_raw.slow.txt

# Make a bad pair from the slow pair at hand
# $(1) case name, $(2) command that reads a model on its input and writes the bad one
define models_bad_pair
	$(2) < $(MODELS_LIB_SLOW) > $(MODELS_TEST)/$(1).lib && \
	  $(2) < $(MODELS_LIB_SLOW_EARLY) > $(MODELS_TEST)/$(1)_early.lib && \
	  ! cmp -s $(MODELS_LIB_SLOW) $(MODELS_TEST)/$(1).lib && \
	  $(models_compare_slow) --lib-slow $(MODELS_TEST)/$(1).lib --lib-slow-early $(MODELS_TEST)/$(1)_early.lib \
	  --out $(MODELS_TEST)/$(1)
endef

check-models-test:
	@rm -rf $(MODELS_TEST)
	@mkdir -p $(MODELS_TEST)
	@echo "check-models-test: the pair at hand, slow corner, log $(MODELS_REFERENCE).log"
	@$(models_compare) --corners slow --lib-slow $(MODELS_LIB_SLOW) --lib-slow-early $(MODELS_LIB_SLOW_EARLY) \
	  --out $(MODELS_REFERENCE) > $(MODELS_REFERENCE).log 2>&1 || \
	  { tail -20 $(MODELS_REFERENCE).log; echo "check-models-test: FAIL the pair at hand does not pass"; exit 1; }
	@grep -E '^model_compare: (pass|sessions)' $(MODELS_REFERENCE).log
	$(call models_expect_fail,missing_model,FAIL missing file \S+/missing.lib,\
	  $(models_compare) --lib-slow $(MODELS_TEST)/missing.lib --lib-slow-early $(MODELS_LIB_SLOW_EARLY) \
	  --lib-fast $(MODELS_LIB_FAST) --lib-fast-early $(MODELS_LIB_FAST_EARLY) --out $(MODELS_TEST)/missing_model)
	$(call models_expect_fail,postcard_setup_shift,FAIL postcard_inputs slow setup with BUFx4: the model is [0-9]{3}[0-9]*\.[0-9] ps optimistic,\
	  $(call models_bad_pair,postcard_setup_shift,awk -f $(MODELS_CASES)/postcard_setup_shift.awk))
	$(call models_expect_fail,export_tready_no_arcs,FAIL export_tready slow setup with BUFx4 has no path in the model,\
	  $(call models_bad_pair,export_tready_no_arcs,sed -f $(MODELS_CASES)/export_tready_no_arcs.sed))
	$(call models_expect_fail,early_from_late,FAIL export_outputs slow min with 5 fF: the model is [0-9]+\.[0-9] ps optimistic,\
	  sed -f $(MODELS_CASES)/early_from_late.sed $(MODELS_LIB_SLOW) > $(MODELS_TEST)/early_from_late.lib && \
	  ! cmp -s $(MODELS_LIB_SLOW) $(MODELS_TEST)/early_from_late.lib && \
	  $(models_compare_slow) --lib-slow $(MODELS_LIB_SLOW) \
	  --lib-slow-early $(MODELS_TEST)/early_from_late.lib --out $(MODELS_TEST)/early_from_late)
	$(call models_expect_fail,flat_slew,FAIL [a-z_]+ slow (setup|hold) with BUFx(2|8): the model is [0-9]+\.[0-9] ps optimistic,\
	  $(call models_bad_pair,flat_slew,python3 $(MODELS_CASES)/flat_slew.py --slews $(MODELS_CALIBRATION) \
	  --driver BUFx4_ASAP7_75t_R --model /dev/stdin --out /dev/stdout))
	$(call models_expect_fail,supply_plain,FAIL slow supplies: VDD is a plain pin in \S+. not a pg_pin,\
	  $(call models_bad_pair,supply_plain,sed -f $(MODELS_CASES)/supply_plain.sed))
	$(call models_expect_fail,supply_missing,FAIL slow supplies: VDD is missing in \S+,\
	  $(call models_bad_pair,supply_missing,sed -f $(MODELS_CASES)/supply_missing.sed))
	@echo "check-models-test: the check fails on every bad model"
