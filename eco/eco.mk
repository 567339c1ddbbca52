# Release 1.3 by change of function

ECO_PATCH := eco/function.patch
ECO_SOURCES := $(BUILD)/eco/src
ECO_CONFIG := signoff/correlator_eco.toml
ECO_CASES := tests/cases/eco
ECO_TEST := $(BUILD)/eco/test

.PHONY: eco-sources eco-bench eco-faults eco-sources-test

# frozen sources with the patch applied, and a design.json that names them
eco-sources:
	eco/sources.sh --patch $(ECO_PATCH) --out $(ECO_SOURCES)

# bench, lock and design rules, coverage and mutants on the patched RTL
eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/eco_bench

# the planted faults of the new logic, each of which the bench must catch
eco-faults: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only faults -j 4 --out $(BUILD)/signoff/eco_faults

# Run eco/sources.sh on a bad copy of the sources: it must fail, and with the expected message
# $(1) case name, $(2) expected message (grep -E), $(3) command that spoils the copy in $(ECO_TEST)/$(1)
define eco_expect_fail
	@echo "eco-sources-test: $(1)"
	@rm -rf $(ECO_TEST)/$(1) && mkdir -p $(ECO_TEST)/$(1) && \
	cp -r rtl model tb design.json $(ECO_TEST)/$(1)/ && $(3)
	@log=$(ECO_TEST)/$(1).log; \
	if eco/sources.sh --root $(ECO_TEST)/$(1) --patch $(ECO_PATCH) --out $(ECO_TEST)/$(1)_src > $$log 2>&1; then \
	  tail -5 $$log; echo "eco-sources-test: FAIL $(1) passed on its bad input"; exit 1; \
	elif ! grep -Eq '$(2)' $$log; then \
	  tail -5 $$log; echo "eco-sources-test: FAIL $(1) failed without '$(2)'"; exit 1; \
	else \
	  grep -E -m 2 '$(2)' $$log; echo "eco-sources-test: $(1) fails as it should"; \
	fi
endef

eco-sources-test:
	@rm -rf $(ECO_TEST)
	$(call eco_expect_fail,changed_line,FAIL eco/function.patch does not apply cleanly,\
	  sed -i -f $(ECO_CASES)/changed_line.sed $(ECO_TEST)/changed_line/rtl/control_regs.sv)
	$(call eco_expect_fail,moved_lines,FAIL eco/function.patch applies only at moved lines,\
	  sed -i -f $(ECO_CASES)/moved_lines.sed $(ECO_TEST)/moved_lines/rtl/control_regs.sv)
	$(call eco_expect_fail,missing_file,FAIL .*design.json names .*rtl/missing.sv,\
	  jq -f $(ECO_CASES)/missing_file.jq design.json > $(ECO_TEST)/missing_file/design.json)
	@echo "eco-sources-test: every bad copy was refused for its own reason"

# Release 1.3 on release 1.2's final layout
# The base is release 1.2's final database as make final rebuilds it from the frozen sources. The
# change is mapped onto the spare cells by flow/eco_function.tcl, its nets are routed with every
# other wire held (flow/eco_route.tcl), and the result is extracted and streamed.
ECO13_BUILD ?= $(abspath $(BUILD))/eco13
ECO13_START ?= $(FINAL_BUILD)/correlator.odb
ECO13_BEFORE ?= $(FINAL_BUILD)/correlator.def
# Set ECO13_AFTER empty to start from the final layout at hand without remaking it
ECO13_AFTER ?= final

.PHONY: eco13 eco13-run eco13-patch eco13-route eco13-hold eco13-synth eco-route-neighbours-test

# A spare is taken only if every cell near it keeps a free spare of its kind within the spare
# check's distance, unless none within ECO13_SPARE_REACH does (um)
ECO13_SPARE_KEEP ?= 25
ECO13_SPARE_REACH ?= 80
eco13-patch: $(ECO13_AFTER)
	@mkdir -p $(ECO13_BUILD)
	ECO_START_DB=$(ECO13_START) ECO_NETS=$(ECO13_BUILD)/nets.tsv ECO_PATCHED_DB=$(ECO13_BUILD)/patched.odb \
	  ECO_USED=$(ECO13_BUILD)/used_spares.tsv ECO_SPARE_KEEP=$(ECO13_SPARE_KEEP) ECO_SPARE_REACH=$(ECO13_SPARE_REACH) \
	  openroad -no_init -exit -threads 2 $(FLOW_PROJECT)/flow/eco_function.tcl > $(ECO13_BUILD)/function.log 2>&1 || \
	  { tail -20 $(ECO13_BUILD)/function.log; exit 1; }
	@grep -E '^eco_function: [0-9]+' $(ECO13_BUILD)/function.log

# Route the change, and if the router leaves violations between a net of the change and a held
# net, route again with those held neighbours released too, each listed with its reason. On the
# release 1.2 layout the new load of access_wdata[1] met u_regs/_1300_ at an M2 corner, and the
# router spent 64 iterations on it, so the first attempt stops at ECO13_FIRST_ITERATIONS.
ECO13_FIRST_ITERATIONS ?= 20
eco13-route: eco13-patch
	@rm -rf $(ECO13_BUILD)/route $(ECO13_BUILD)/route_retry
	@if $(MAKE) --no-print-directory eco-route ECO_BUILD=$(ECO13_BUILD)/route ECO_IN=$(ECO13_BUILD)/patched.odb \
	  ECO_NETS=$(ECO13_BUILD)/nets.tsv ECO_OUT=$(ECO13_BUILD)/correlator ECO_ITERATIONS=$(ECO13_FIRST_ITERATIONS); then \
	  cp $(ECO13_BUILD)/nets.tsv $(ECO13_BUILD)/routed_nets.tsv; \
	else \
	  python3 $(FLOW_PROJECT)/flow/eco_route_neighbours.py --report $(ECO13_BUILD)/route/work/eco_route_drc.rpt \
	    --nets $(ECO13_BUILD)/nets.tsv --out $(ECO13_BUILD)/routed_nets.tsv && \
	  $(MAKE) --no-print-directory eco-route ECO_BUILD=$(ECO13_BUILD)/route_retry ECO_IN=$(ECO13_BUILD)/patched.odb \
	    ECO_NETS=$(ECO13_BUILD)/routed_nets.tsv ECO_OUT=$(ECO13_BUILD)/correlator || exit 1; \
	fi
	$(MAKE) --no-print-directory eco-route-compare eco-route-views ECO_BUILD=$(ECO13_BUILD)/route \
	  ECO_NETS=$(ECO13_BUILD)/routed_nets.tsv ECO_BEFORE=$(ECO13_BEFORE) ECO_OUT=$(ECO13_BUILD)/correlator

# The release of neighbours must fail on a violation with a supply and on one that no net of the
# change touches
eco-route-neighbours-test:
	@mkdir -p $(ECO_TEST)
	@for case in supply outside; do \
	  if python3 $(FLOW_PROJECT)/flow/eco_route_neighbours.py --report $(ECO_CASES)/neighbours_$$case.rpt \
	    --nets $(ECO_CASES)/neighbours_nets.tsv --out $(ECO_TEST)/neighbours_$$case.tsv > $(ECO_TEST)/neighbours_$$case.log 2>&1; then \
	    echo "eco-route-neighbours-test: FAIL $$case passed"; exit 1; \
	  fi; \
	  grep -m 1 FAIL $(ECO_TEST)/neighbours_$$case.log; echo "eco-route-neighbours-test: $$case fails as it should"; \
	done

# Repair hold from the spare hold cells alone
# The base layers take no new cell, so an endpoint of the change under the target at the fast
# corner gets the nearest free spare HB4 ahead of it, and the nets of those cells are routed as
# the change's were.
ECO13_HOLD_TARGET ?= 10
eco13-hold: eco13-route
	ECO_HOLD_DB=$(ECO13_BUILD)/correlator.odb ECO_HOLD_SPEF=$(ECO13_BUILD)/correlator.spef \
	  ECO_HOLD_LIBS="$(call views_libs,FF)" ECO_HOLD_SDC=$(FLOW_PROJECT)/constraints/func.sdc \
	  ECO_HOLD_TARGET=$(ECO13_HOLD_TARGET) ECO_HOLD_NETS=$(ECO13_BUILD)/hold_nets.tsv ECO_HOLD_OUT=$(ECO13_BUILD)/held.odb \
	  ECO_USED=$(ECO13_BUILD)/used_spares.tsv \
	  openroad -no_init -exit -threads 4 $(FLOW_PROJECT)/flow/eco_hold.tcl > $(ECO13_BUILD)/hold.log 2>&1 || \
	  { tail -20 $(ECO13_BUILD)/hold.log; exit 1; }
	@grep -E '^eco_hold' $(ECO13_BUILD)/hold.log
	@if [ -s $(ECO13_BUILD)/hold_nets.tsv ]; then \
	  cp $(ECO13_BUILD)/correlator.def $(ECO13_BUILD)/correlator_before_hold.def && \
	  $(MAKE) --no-print-directory eco-route eco-route-compare eco-route-views ECO_BUILD=$(ECO13_BUILD)/hold_route \
	    ECO_IN=$(ECO13_BUILD)/held.odb ECO_NETS=$(ECO13_BUILD)/hold_nets.tsv \
	    ECO_BEFORE=$(ECO13_BUILD)/correlator_before_hold.def ECO_OUT=$(ECO13_BUILD)/correlator; \
	else \
	  echo "eco13-hold: every endpoint at or over $(ECO13_HOLD_TARGET) ps, nothing to route"; \
	fi
	echo 'read_db $(ECO13_BUILD)/correlator.odb; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(ECO13_BUILD)/correlator.v' | \
	  openroad -no_init -exit -threads 2 > $(ECO13_BUILD)/netlist.log 2>&1 || { tail -20 $(ECO13_BUILD)/netlist.log; exit 1; }

# Synthesis of the changed RTL, for the equivalence check of the changed layout
eco13-synth: eco-sources
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	  BUILD_DIR=$(abspath $(BUILD)) WORK_HOME=$(ECO13_BUILD)/flow NUM_CORES=8 DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  VERILOG_FILES="$(addprefix $(FLOW_PROJECT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCES)/design.json))" \
	  synth
	cp $(ECO13_BUILD)/flow/results/asap7/correlator/base/1_2_yosys.v $(ECO13_BUILD)/correlator.synth.v

eco13-run: eco13-hold eco13-synth

# Make the change again only when the base, the patch, the scripts or the settings change
ECO13_SETTINGS_FILE := $(FLOW_STAMPS)/eco13.settings
ECO13_SETTINGS := $(ECO13_BUILD) $(ECO13_START) $(ECO13_SPARE_KEEP) $(ECO13_SPARE_REACH) $(ECO13_HOLD_TARGET) \
  $(ECO_LAYERS) $(ECO_THREADS) $(ECO_ITERATIONS) $(ECO13_FIRST_ITERATIONS)
$(shell mkdir -p $(FLOW_STAMPS) && echo '$(ECO13_SETTINGS)' | cmp -s - $(ECO13_SETTINGS_FILE) || \
  echo '$(ECO13_SETTINGS)' > $(ECO13_SETTINGS_FILE))
ECO13_INPUTS := $(FLOW_STAMPS)/final.sha256 $(ECO13_SETTINGS_FILE) $(ECO_PATCH) eco/sources.sh eco/eco.mk flow/eco.mk \
  $(addprefix rtl/,$(notdir $(wildcard rtl/*.sv))) design.json constraints/func.sdc \
  $(addprefix flow/,eco_function.tcl eco_hold.tcl eco_route.tcl eco_route_write.tcl eco_route_def.py \
  eco_route_compare.py eco_route_neighbours.py route_extract.tcl def_tails.py)
eco13: $(ECO13_AFTER)
	$(call flow_stage,eco13,$(ECO13_INPUTS),$(ECO13_BUILD)/correlator.synth.v,$(MAKE) --no-print-directory eco13-run ECO13_AFTER=)

# Views of the changed layout, written as make views writes release 1.2's
ECO13_VIEWS := $(ECO13_BUILD)/views
ECO13_VIEWS_INPUTS := $(FLOW_STAMPS)/eco13.sha256 $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_TOP_SDC) \
  $(addprefix $(FLOW_PROJECT)/flow/,write_views.tcl calibrate_model.tcl calibrate_model.py write_sdc_view.tcl)
eco13-views: eco13
	$(call flow_stage,eco13_views,$(ECO13_VIEWS_INPUTS),$(ECO13_VIEWS)/correlator_fast_early.lib,\
	  $(MAKE) --no-print-directory views-write FINAL_BUILD=$(ECO13_BUILD) VIEWS_BUILD=$(ECO13_VIEWS))

# Release 1.3 sign-off: the sign-off command with the ECO's configuration, then the own checks on
# the changed layout and its views, each also on its bad input. The base digests are those of
# the rebuilt base, compared with release 1.2's.
ECO13_CHECK_SETTINGS := FINAL_BUILD=$(ECO13_BUILD) CHECKS_FINAL=$(ECO13_BUILD) \
  CHECKS_SPARE_USED=$(ECO13_BUILD)/used_spares.tsv CHECKS_XSTATE_ROOT=$(abspath $(ECO_SOURCES)) \
  VIEWS_BUILD=$(ECO13_VIEWS) ABSTRACT_LEF=$(ECO13_VIEWS)/correlator.lef ABSTRACT_GDS=$(ECO13_VIEWS)/correlator.gds \
  MODELS_LIB_SLOW=$(ECO13_VIEWS)/correlator_slow.lib MODELS_LIB_FAST=$(ECO13_VIEWS)/correlator_fast.lib \
  MODELS_FINAL=$(ECO13_BUILD)
ECO13_OWN := checks scan-shift-final floorplan-check-final check-abstract check-models base-digest \
  checks-selftest scan-shift-test floorplan-check-test check-abstract-test check-models-test \
  views-residual-test base-digest-test model-shift-test eco-sources-test eco-route-neighbours-test
.PHONY: eco13-views signoff-eco13 release-eco13
signoff-eco13: eco13-views
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 8 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/correlator_eco || status=1; \
	for check in $(ECO13_OWN); do \
	  $(MAKE) -k --no-print-directory BACKEND_AFTER= ECO13_AFTER= $(ECO13_CHECK_SETTINGS) $$check || \
	    { echo "signoff: FAIL own check $$check"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, see above"; fi; \
	exit $$status

release-eco13: eco13-views
	$(SIGNOFF) run $(ECO_CONFIG) --release -j 8 --out $(BUILD)/signoff/release_eco

# Whole-die DRC of release 1.3's GDS, as drc.mk does it for release 1.2's, with the ECO's
# configuration and its own tables: make drc-eco13-draws, drc-eco13-cover, drc-eco13-seeds,
# drc-eco13-windows. Their seed list, ECO13_DRC_SEEDS, is in scripts/checks/drc.mk, beside release
# 1.2's, so that choosing it leaves this file, an input of the eco13 stage, as it is.
ECO13_DRC := DRC_CONFIG=$(abspath $(ECO_CONFIG)) DRC_GDS=$(abspath $(ECO13_BUILD))/correlator.gds \
  DRC_RUN_FOLDER=$(abspath $(BUILD))/signoff/correlator_eco DRC_DRAW_PREFIX=$(abspath $(BUILD))/signoff/drc13_draw \
  DRC_SEED_PREFIX=$(abspath $(BUILD))/signoff/drc13_seed DRC_SEEDS="$(ECO13_DRC_SEEDS)"
.PHONY: drc-eco13-draws drc-eco13-cover drc-eco13-seeds drc-eco13-windows
drc-eco13-draws drc-eco13-cover drc-eco13-seeds drc-eco13-windows: drc-eco13-%:
	$(MAKE) --no-print-directory $(ECO13_DRC) drc-$*
