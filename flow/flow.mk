# Correlator flow targets

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(abspath $(BUILD))/flow
PLATFORM_BUILD := $(abspath $(BUILD))/platform
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/correlator/base

# DONT_USE_CELLS goes on the command line, because the platform sets it with '='.
# DFFHQx4 has no scan twin, and SDFH stays free for the resizer after the scan swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk BUILD_DIR=$(abspath $(BUILD)) \
  WORK_HOME=$(FLOW_BUILD) NUM_CORES=8 DONT_USE_CELLS="$(FLOW_DONT_USE)"

# The RTL files by name and content, so that an edit of the bench part of design.json
# does not start a new synthesis
FLOW_RTL := $(addprefix $(FLOW_PROJECT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_PROJECT)/design.json 2>/dev/null))

PLATFORM_INPUTS := $(FLOW_PROJECT)/flow/make_platform.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SYNTH_INPUTS := $(FLOW_STAMPS)/platform.sha256 $(FLOW_RTL) \
  $(FLOW_PROJECT)/flow/config.mk $(FLOW_PROJECT)/constraints/func.sdc
FLOORPLAN_INPUTS := $(FLOW_STAMPS)/synth.sha256 $(addprefix $(FLOW_PROJECT)/flow/,floorplan.tcl scan_swap.tcl \
  macro_place.tcl pdn.tcl pdn_finish.tcl)
PLACE_INPUTS := $(FLOW_STAMPS)/floorplan.sha256 $(FLOW_PROJECT)/flow/io_pins.tcl

# Run a stage when the content of its inputs or its settings has changed
# $(1) stage, $(2) inputs, $(3) database it leaves, $(4) command, $(5) settings
# The settings are hashed as text, so that no parse of the makefiles writes a file for them: an own
# check that calls make with other values leaves every stage as it is.
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( (echo "$(FLOW_DONT_USE)"; $(if $(strip $(5)),echo 'settings: $(strip $(5))';) \
	  for file in $(2); do echo "$$file"; cat "$$file"; done) | sha256sum | cut -d' ' -f1 ); \
	if [ -f "$(3)" ] && [ "$$(cat $(FLOW_STAMPS)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  echo "flow: running $(1)"; \
	  rm -f $(FLOW_STAMPS)/$(1).sha256; \
	  $(4) || exit 1; \
	  test -f "$(3)" || { echo "flow: $(1) left no $(3)"; exit 1; }; \
	  echo "$$hash" > $(FLOW_STAMPS)/$(1).sha256; \
	fi
endef

.PHONY: platform synth floorplan place place-report place-picture floorplan-check floorplan-check-test

platform:
	$(call flow_stage,platform,$(PLATFORM_INPUTS),$(PLATFORM_BUILD)/macros/fakeregfile_128x64.lib,python3 $(FLOW_PROJECT)/flow/make_platform.py --out $(PLATFORM_BUILD))

synth: platform
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,$(ORFS) clean_synth && $(ORFS) synth)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,$(ORFS) clean_floorplan && $(ORFS) do-floorplan)

place: floorplan
	$(call flow_stage,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,$(ORFS) clean_place && $(ORFS) do-place)

# Placed timing at the slow corner and congestion
place-report: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# Picture of the placed layout
PLACE_PICTURE := $(FLOW_BUILD)/pictures/correlator_place.png
place-picture: place
	@mkdir -p $(dir $(PLACE_PICTURE))
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_BUILD)/pictures/3_place.def' | openroad -no_init -exit -threads 8
	python3 $(FLOW_PROJECT)/flow/snapshot.py $(FLOW_BUILD)/pictures/3_place.def $(PLACE_PICTURE) \
	  $(addprefix $(PLATFORM_BUILD)/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

# Floorplan rules on the placed design
floorplan-check: place
	openroad -python -exit -threads 8 $(FLOW_PROJECT)/scripts/checks/floorplan_check.py \
	  --floorplan $(FLOW_RESULTS)/2_1_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb \
	  --settings $(FLOW_PROJECT)/flow/config.mk

# The check must reject a known bad floorplan
floorplan-check-test: platform
	@mkdir -p $(FLOW_BUILD)/checks
	@if openroad -python -exit -threads 8 $(FLOW_PROJECT)/scripts/checks/floorplan_check.py \
	  --lef $(PLATFORM_BUILD)/asap7/lef/asap7_tech_1x_201209.lef \
	  --lef $(PLATFORM_BUILD)/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_BUILD)/asap7/lef/fakeregfile_128x64.lef \
	  --placed $(FLOW_PROJECT)/tests/cases/floorplan/bad.def \
	  --settings $(FLOW_PROJECT)/tests/cases/floorplan/bad.mk > $(FLOW_BUILD)/checks/floorplan_bad.log 2>&1; then \
	  echo "floorplan-check-test: the bad floorplan passed"; exit 1; \
	fi
	@grep "floorplan_check: FAIL" $(FLOW_BUILD)/checks/floorplan_bad.log
	@for rule in utilization outline fixed_outline sram_north sram_orientation keepout_channels pins routing_layers; do \
	  grep -q "FAIL $$rule:" $(FLOW_BUILD)/checks/floorplan_bad.log || { echo "floorplan-check-test: $$rule was not caught"; exit 1; }; \
	done
	@if openroad -python -exit -threads 8 $(FLOW_PROJECT)/scripts/checks/floorplan_check.py \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --lef $(PLATFORM_BUILD)/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_BUILD)/asap7/lef/fakeregfile_128x64.lef \
	  --placed $(FLOW_PROJECT)/tests/cases/floorplan/stack_bad.def \
	  --settings $(FLOW_PROJECT)/tests/cases/floorplan/stack_bad.mk > $(FLOW_BUILD)/checks/floorplan_stack_bad.log 2>&1; then \
	  echo "floorplan-check-test: the floorplan with layers and shapes above M7 passed"; exit 1; \
	fi
	@grep "floorplan_check: FAIL stack:" $(FLOW_BUILD)/checks/floorplan_stack_bad.log || \
	  { echo "floorplan-check-test: stack was not caught"; exit 1; }
	@grep -q "floorplan_check: [0-9]* misses (stack)$$" $(FLOW_BUILD)/checks/floorplan_stack_bad.log || \
	  { echo "floorplan-check-test: stack_bad.def failed a rule other than stack"; exit 1; }
	@# Check a 4:1 outline of another size, and a core one database unit off, against fixed figures
	@for settings in outline_bad outline_near; do \
	  if openroad -python -exit -threads 8 $(FLOW_PROJECT)/scripts/checks/floorplan_check.py \
	    --lef $(PLATFORM_BUILD)/asap7/lef/asap7_tech_1x_201209.lef \
	    --lef $(PLATFORM_BUILD)/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(PLATFORM_BUILD)/asap7/lef/fakeregfile_128x64.lef \
	    --placed $(FLOW_PROJECT)/tests/cases/floorplan/outline_bad.def \
	    --settings $(FLOW_PROJECT)/tests/cases/floorplan/$$settings.mk > $(FLOW_BUILD)/checks/floorplan_$$settings.log 2>&1; then \
	    echo "floorplan-check-test: outline_bad.def passed against $$settings.mk"; exit 1; \
	  fi; \
	  grep "floorplan_check: FAIL fixed_outline:" $(FLOW_BUILD)/checks/floorplan_$$settings.log || \
	    { echo "floorplan-check-test: fixed_outline was not caught against $$settings.mk"; exit 1; }; \
	  grep -q "floorplan_check: [0-9]* misses (fixed_outline)$$" $(FLOW_BUILD)/checks/floorplan_$$settings.log || \
	    { echo "floorplan-check-test: outline_bad.def failed a rule other than fixed_outline against $$settings.mk"; exit 1; }; \
	done
	@echo "floorplan-check-test: the bad floorplan was rejected for each planted fault"
