# Correlator back end: scan, clock tree, routing and final views

# The back end runs as its own ORFS variant on the placed database, so the placement results
# stay as they are.
BACKEND_VARIANT := backend
BACKEND_RESULTS := $(FLOW_BUILD)/results/asap7/correlator/$(BACKEND_VARIANT)
BACKEND_LOGS := $(FLOW_BUILD)/logs/asap7/correlator/$(BACKEND_VARIANT)
BACKEND_REPORTS := $(FLOW_BUILD)/reports/asap7/correlator/$(BACKEND_VARIANT)
SCAN_BUILD := $(abspath $(BUILD))/scan
FINAL_BUILD := $(abspath $(BUILD))/final
BACKEND_THREADS := 7

# Hold repair
# The kit's RVT hold cells give two to three times a BUFx2's delay in one cell, so the back end
# frees them and keeps the other weak cells barred.
BACKEND_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL SDFL* ICG* DFFHQx4_ASAP7*

# Clock tree
# SRAM clock pins join the register tree after it is built, clock wires are estimated on M5, and
# the func SDC is read again after the tree under a name of the back end's own. SLVT buffers
# and a repeater every 40 um keep the insertion delay within the integration limits; BUFx8
# drove the tree's widest nets too slowly. The chains are reordered by leaf after the tree.
BACKEND_SETTINGS := \
  FLOW_VARIANT=$(BACKEND_VARIANT) \
  NUM_CORES=$(BACKEND_THREADS) \
  BACKEND_SDC=$(FLOW_PROJECT)/constraints/func.sdc \
  PRE_CTS_TCL=$(FLOW_PROJECT)/flow/cts_pre.tcl \
  POST_CTS_TCL=$(FLOW_PROJECT)/flow/cts_post.tcl \
  CTS_BUF_LIST=BUFx12_ASAP7_75t_SL \
  CTS_BUF_DISTANCE=40 \
  SCAN_CHAINS=$(SCAN_BUILD)/chains.txt \
  SCAN_CHAINS_CTS=$(SCAN_BUILD)/chains_cts.txt \
  CLOCK_STRAY=30 \
  SPARE_CLOCK_ROOM=10 \
  SPARE_CLOCK_MARGIN=3 \
  SPARE_CLOCK_REACH=30 \
  SPARE_LEAF_SPARES=3 \
  SPARE_WIRE_DELAY=0.2 \
  SRAM_STACK_REACH=6 \
  SKIP_CTS_REPAIR_TIMING=1

# Routing
BACKEND_SETTINGS += \
  POST_GLOBAL_ROUTE_TCL=$(FLOW_PROJECT)/flow/route_post_global.tcl \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M7

# Settings of the routing stage alone, kept apart so that the clock tree stage does not follow them
# Timing repair after global route aims 20 ps over zero: at 0.9 ns a capture path of the lane 0
# table that repair had left at +5.5 ps in sign-off stood under the +10 ps target (run 25). A pin
# that hold repair leaves short gets an HB2 hold cell, which kept two SRAM read enables at +48 ps
# of setup where an HB4 took them to -21 ps. An SRAM clock buffer keeps SLVT where its SRAM's clock
# pins arrive within 2 ps of the latest flip-flop at FF (flow/route_post_detail.tcl).
ROUTE_SETTINGS := \
  PRE_GLOBAL_ROUTE_TCL=$(FLOW_PROJECT)/flow/route_pre_global.tcl \
  POST_DETAIL_ROUTE_TCL=$(FLOW_PROJECT)/flow/route_post_detail.tcl \
  ROUTE_HOLD_MARGIN=11 \
  ROUTE_HOLD_TARGET=10 \
  ROUTE_HOLD_ROUNDS=3 \
  ROUTE_HOLD_SETUP_SPARE=40 \
  ROUTE_HOLD_CELL=HB2xp67_ASAP7_75t_R \
  ROUTE_SRAM_CLOCK_MARGIN=2 \
  SETUP_SLACK_MARGIN=20

# Final views
BACKEND_SETTINGS += \
  PRE_FINAL_REPORT_TCL=$(FLOW_PROJECT)/flow/final_pre_report.tcl

BACKEND_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk BUILD_DIR=$(abspath $(BUILD)) \
  WORK_HOME=$(FLOW_BUILD) DONT_USE_CELLS="$(BACKEND_DONT_USE)" $(BACKEND_SETTINGS)

# Spare cells
# Clusters are planned on 2.5 um bins to reach every logic cell and port within 17.5 um, 7.5 um
# inside the 25 um rule: at 20 um a hold cell that the clock tree stage put in a gap west of
# lane 0 lay 26.1 um from the nearest spare OA211. The spares take 100 um2 (2.5% of release 1.1's cell area) with 40 flip-flops, and
# a spare flip-flop joins a leaf whose latest sink is 10 ps or more ahead of the tree's latest.
SPARE_SETTINGS := SPARE_RADIUS=17.5 SPARE_BIN=2.5 SPARE_AREA=100 SPARE_FLOPS=40 SPARE_FLOP_NEAR=7.5 SPARE_FLOP_REACH=32.5

# Inputs and settings of each stage
# Each stage hashes its settings with its inputs, so that it follows them and not every edit here.
SCAN_INPUTS := $(FLOW_STAMPS)/place.sha256 $(addprefix $(FLOW_PROJECT)/flow/,scan_stitch.tcl spares.tcl)
CTS_INPUTS := $(FLOW_STAMPS)/scan.sha256 $(FLOW_PROJECT)/constraints/func.sdc \
  $(addprefix $(FLOW_PROJECT)/flow/,cts_pre.tcl cts_post.tcl cts_wire_rc.tcl scan_restitch.tcl)
CTS_SETTINGS := $(BACKEND_SETTINGS) $(BACKEND_DONT_USE)
ROUTE_INPUTS := $(FLOW_STAMPS)/cts.sha256 \
  $(addprefix $(FLOW_PROJECT)/flow/,route_pre_global.tcl route_post_global.tcl route_post_detail.tcl)
ECO_INPUTS := $(FLOW_STAMPS)/route.sha256 $(FLOW_PROJECT)/flow/pdn_eco.tcl $(FLOW_PROJECT)/flow/eco_fix.py
FINAL_INPUTS := $(FLOW_STAMPS)/eco.sha256 $(addprefix $(FLOW_PROJECT)/flow/,final_pre_report.tcl final_picture.tcl def_tails.py)

.PHONY: scan cts route eco final views views-write views-residual-test scan-shift scan-shift-final floorplan-check-final scan-shift-test clock-tree-report

# Stitch the chains on the placed database
SCAN_LOG := $(BACKEND_LOGS)/3_6_scan_stitch.log
SCAN_RUN := mkdir -p $(BACKEND_RESULTS) $(BACKEND_LOGS) $(SCAN_BUILD) && \
  $(SPARE_SETTINGS) SPARE_RECORD=$(SCAN_BUILD)/spares.tsv SCAN_PLACED_DB=$(FLOW_RESULTS)/3_place.odb SCAN_STITCHED_DB=$(BACKEND_RESULTS)/3_place.odb \
  SCAN_CHAINS=$(SCAN_BUILD)/chains.txt SCAN_NETLIST=$(SCAN_BUILD)/correlator_scan.v \
  openroad -no_init -exit -threads $(BACKEND_THREADS) $(FLOW_PROJECT)/flow/scan_stitch.tcl > $(SCAN_LOG) 2>&1 && \
  grep -E '^scan_stitch:|^\[(WARNING|ERROR)' $(SCAN_LOG) && \
  cp $(FLOW_RESULTS)/3_place.sdc $(BACKEND_RESULTS)/3_place.sdc || { tail -20 $(SCAN_LOG); false; }

# Set BACKEND_AFTER empty to run the back end on the placement at hand, without remaking it
BACKEND_AFTER ?= place

scan: $(BACKEND_AFTER)
	$(call flow_stage,scan,$(SCAN_INPUTS),$(BACKEND_RESULTS)/3_place.odb,$(SCAN_RUN),$(SPARE_SETTINGS))

cts: scan
	$(call flow_stage,cts,$(CTS_INPUTS),$(BACKEND_RESULTS)/4_cts.odb,$(BACKEND_ORFS) clean_cts && $(BACKEND_ORFS) do-cts,$(CTS_SETTINGS))

route: cts
	$(call flow_stage,route,$(ROUTE_INPUTS),$(BACKEND_RESULTS)/5_route.odb,$(BACKEND_ORFS) clean_route && $(BACKEND_ORFS) $(ROUTE_SETTINGS) do-route,$(ROUTE_SETTINGS))

# Write the final views and a picture of the routed layout
# flow/def_tails.py drops wire tails that the GDS writer would read shorter than the database.
FINAL_RUN := $(BACKEND_ORFS) do-finish && python3 $(FLOW_PROJECT)/flow/def_tails.py $(BACKEND_RESULTS)/6_final.def && \
  $(BACKEND_ORFS) do-gds && mkdir -p $(FINAL_BUILD) && \
  cp $(BACKEND_RESULTS)/6_final.odb $(FINAL_BUILD)/correlator.odb && \
  cp $(BACKEND_RESULTS)/6_final.def $(FINAL_BUILD)/correlator.def && \
  cp $(BACKEND_RESULTS)/6_final.v $(FINAL_BUILD)/correlator.v && \
  cp $(FLOW_RESULTS)/1_2_yosys.v $(FINAL_BUILD)/correlator.synth.v && \
  cp $(BACKEND_RESULTS)/6_final.spef $(FINAL_BUILD)/correlator.spef && \
  PICTURE_DB=$(FINAL_BUILD)/correlator.odb PICTURE_PNG=$(FINAL_BUILD)/correlator.png PICTURE_WIDTH=2400 \
    QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(BACKEND_THREADS) $(FLOW_PROJECT)/flow/final_picture.tcl && \
  cp $(BACKEND_RESULTS)/6_final.gds $(FINAL_BUILD)/correlator.gds

# ECO stage on the routed database: flow/pdn_eco.tcl checks the supply stacks and names, and
# flow/eco_fix.py makes the last fixes. The routed database is kept as 5_route_unpatched.odb,
# and the fixed one takes its name for the final stage.
ECO_LOG := $(BACKEND_LOGS)/5_4_pdn_eco.log
ECO_FIX_LOG := $(BACKEND_LOGS)/5_5_eco_fix.log
ECO_RUN := { [ -f $(BACKEND_RESULTS)/5_route_unpatched.odb ] || \
  cp $(BACKEND_RESULTS)/5_route.odb $(BACKEND_RESULTS)/5_route_unpatched.odb; } && \
  PDN_ECO_IN=$(BACKEND_RESULTS)/5_route_unpatched.odb PDN_ECO_OUT=$(BACKEND_RESULTS)/5_route_checked.odb \
  openroad -no_init -exit -threads $(BACKEND_THREADS) $(FLOW_PROJECT)/flow/pdn_eco.tcl > $(ECO_LOG) 2>&1 && \
  grep -E '^pdn_eco:' $(ECO_LOG) && \
  ECO_FIX_IN=$(BACKEND_RESULTS)/5_route_checked.odb ECO_FIX_OUT=$(BACKEND_RESULTS)/5_route.odb \
  openroad -python -exit -threads 1 $(FLOW_PROJECT)/flow/eco_fix.py > $(ECO_FIX_LOG) 2>&1 && \
  grep -E '^eco_fix: [^V]' $(ECO_FIX_LOG) || { tail -20 $(ECO_LOG) $(ECO_FIX_LOG); false; }

eco: route
	$(call flow_stage,eco,$(ECO_INPUTS),$(BACKEND_RESULTS)/5_route_unpatched.odb,$(ECO_RUN))

final: eco
	$(call flow_stage,final,$(FINAL_INPUTS),$(FINAL_BUILD)/correlator.gds,$(FINAL_RUN))

# Hand-off views
# Every view is written from the final files. Set VIEWS_AFTER empty to write them from the final
# files at hand without remaking them, and FINAL_BUILD to take another run's.
VIEWS_AFTER ?= final
VIEWS_BUILD ?= $(abspath $(BUILD))/views
VIEWS_LIB_DIR := $(PLATFORM_BUILD)/asap7/lib/NLDM
VIEWS_MACRO_LIB := $(PLATFORM_BUILD)/macros/fakeregfile_128x64.lib
# The 15 standard-cell files of a corner that the clock tree check reads too: three flavours of
# five groups, without the SRAM flavour and the kit's later RVT FF file
VIEWS_LIB_NAMES := AO_VT_P_nldm_211120.lib.gz INVBUF_VT_P_nldm_220122.lib.gz OA_VT_P_nldm_211120.lib.gz \
  SIMPLE_VT_P_nldm_211120.lib.gz SEQ_VT_P_nldm_220123.lib
views_libs = $(foreach vt,LVT RVT SLVT,$(foreach name,$(VIEWS_LIB_NAMES),\
  $(VIEWS_LIB_DIR)/asap7sc7p5t_$(subst _P_,_$(1)_,$(subst VT,$(vt),$(name))))) $(VIEWS_MACRO_LIB)

# The timing models read the func SDC without its set_driving_cell and set_load lines, because
# write_timing_model would count the clock port's driving cell into every arc (23 ps on clk to
# export_tvalid at the slow corner) and the top would count the load twice. The user of the model
# adds the drivers and loads of the chip.
VIEWS_FUNC_SDC ?= $(FLOW_PROJECT)/constraints/func.sdc
VIEWS_SHIFT_SDC ?= $(FLOW_PROJECT)/constraints/shift.sdc
VIEWS_MODEL_SDC := $(VIEWS_BUILD)/timing_model.sdc
VIEWS_CALIBRATION := $(VIEWS_BUILD)/calibration

# Calibration of the timing models
# write_timing_model leaves out the derates, keeps one clock-to-output arc per pin, taken from the
# max arrivals, and gives setup and hold as single values. Each pin is therefore timed in the
# block and through the model in the top of the model check, which has the budgets of the block,
# with several drivers on the inputs and several loads on the outputs. A pin's setup and hold
# become tables over its slew in the top, one point per driver, that take the slack difference
# at that driver. Its clock-to-output tables take the difference at each load of their index, the
# late model the max differences and the early model the min ones. The reset pins are bounded by
# set_max_delay from the pin, which the top does not time, so their arcs are kept as written.
VIEWS_TOP_SDC ?= $(FLOW_PROJECT)/scripts/checks/model_compare_top.sdc
VIEWS_MODEL_KEEP := rst_n reg_rst_n

# Drivers and loads of the calibration
# The loads are the load index of write_timing_model's clock-to-output tables on most pins. The
# drivers are RVT cells that span the model check's BUFx2 and BUFx8 without them, so that the
# check times the models at conditions of its own. INVx1 is there because no buffer is weaker
# than the BUFx2, and tables that reach the BUFx2's slew only by extrapolation came out up to
# 27 ps optimistic on run 07's layout.
VIEWS_CALIBRATION_DRIVERS := INVx1_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx12f_ASAP7_75t_R
VIEWS_CALIBRATION_LOADS := 1.44 2.88 5.76 11.52 23.04 46.08 92.16

# Largest shift and largest residual of any pin (ps)
# A shift beyond 100 ps comes from a wrong layout or wrong constraints, not from the derates.
VIEWS_SHIFT_LIMIT := 100
VIEWS_RESIDUAL_LIMIT := 1

# Each corner is written in an OpenROAD session of its own, the abstract with the slow one
define views_corner
	VIEWS_CORNER=$(1) VIEWS_OUT=$(VIEWS_BUILD) VIEWS_MODEL=$(VIEWS_CALIBRATION)/correlator_$(1)_raw.lib \
	  VIEWS_DB=$(FINAL_BUILD)/correlator.odb VIEWS_SPEF=$(FINAL_BUILD)/correlator.spef VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	  VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_ABSTRACT=$(3) \
	  openroad -no_init -exit -threads 4 $(FLOW_PROJECT)/flow/write_views.tcl > $(VIEWS_BUILD)/$(1).log 2>&1 || \
	  { tail -20 $(VIEWS_BUILD)/$(1).log; exit 1; }
	@grep '^write_views:' $(VIEWS_BUILD)/$(1).log
endef

# Port slacks of the block, or of the model in the top
# $(1) corner, $(2) process, $(3) side, $(4) log name, $(5) further settings
define views_slacks
	CALIBRATE_SIDE=$(3) CALIBRATE_CORNER=$(1) CALIBRATE_RESULTS=$(VIEWS_CALIBRATION)/$(4).$(1).txt $(5) \
	  CALIBRATE_DRIVERS="$(VIEWS_CALIBRATION_DRIVERS)" CALIBRATE_LOADS="$(VIEWS_CALIBRATION_LOADS)" \
	  $(if $(filter block,$(3)),openroad -no_init,sta -no_init -no_splash) -exit -threads 4 \
	  $(FLOW_PROJECT)/flow/calibrate_model.tcl > $(VIEWS_CALIBRATION)/$(4).$(1).log 2>&1 || \
	  { tail -20 $(VIEWS_CALIBRATION)/$(4).$(1).log; exit 1; }
	@grep '^calibrate_model:' $(VIEWS_CALIBRATION)/$(4).$(1).log
endef

# Settings of a top session on the model $(3), with $(4) for min paths if given
views_top = CALIBRATE_BLOCK=$(VIEWS_CALIBRATION)/block.$(1).txt CALIBRATE_SDC=$(VIEWS_TOP_SDC) \
  CALIBRATE_LIBS=$(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(2)_nldm_220122.lib.gz CALIBRATE_MODEL=$(3) \
  CALIBRATE_MODEL_EARLY=$(4)

# Calibrate the corner's model pair, then time the pair again
define views_calibrate
	$(call views_slacks,$(1),$(2),block,block,CALIBRATE_DB=$(FINAL_BUILD)/correlator.odb \
	  CALIBRATE_SPEF=$(FINAL_BUILD)/correlator.spef CALIBRATE_LIBS="$(call views_libs,$(2))" \
	  CALIBRATE_SDC=$(VIEWS_FUNC_SDC))
	$(call views_slacks,$(1),$(2),top,top_raw,$(call views_top,$(1),$(2),$(VIEWS_CALIBRATION)/correlator_$(1)_raw.lib,))
	python3 $(FLOW_PROJECT)/flow/calibrate_model.py shift --model $(VIEWS_CALIBRATION)/correlator_$(1)_raw.lib \
	  --block $(VIEWS_CALIBRATION)/block.$(1).txt --top $(VIEWS_CALIBRATION)/top_raw.$(1).txt \
	  --table $(VIEWS_CALIBRATION)/shift.$(1).csv --merged $(VIEWS_CALIBRATION)/merged.$(1).csv --keep $(VIEWS_MODEL_KEEP) --limit $(VIEWS_SHIFT_LIMIT) \
	  --drivers $(VIEWS_CALIBRATION_DRIVERS) --loads $(VIEWS_CALIBRATION_LOADS) \
	  --supply-lib $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(2)_nldm_220122.lib.gz \
	  --late $(VIEWS_BUILD)/correlator_$(1).lib --late-name correlator_$(1) \
	  --early $(VIEWS_BUILD)/correlator_$(1)_early.lib --early-name correlator_$(1)_early
	$(call views_slacks,$(1),$(2),top,top,$(call views_top,$(1),$(2),$(VIEWS_BUILD)/correlator_$(1).lib,$(VIEWS_BUILD)/correlator_$(1)_early.lib))
	python3 $(FLOW_PROJECT)/flow/calibrate_model.py residual --model $(VIEWS_BUILD)/correlator_$(1).lib \
	  --block $(VIEWS_CALIBRATION)/block.$(1).txt --top $(VIEWS_CALIBRATION)/top.$(1).txt \
	  --table $(VIEWS_CALIBRATION)/residual.$(1).csv --merged $(VIEWS_CALIBRATION)/merged.$(1).csv --keep $(VIEWS_MODEL_KEEP) --tolerance $(VIEWS_RESIDUAL_LIMIT) \
	  --drivers $(VIEWS_CALIBRATION_DRIVERS) --loads $(VIEWS_CALIBRATION_LOADS)
endef

# The SDC of each mode, written out by OpenSTA on the routed block
define views_sdc
	VIEWS_DB=$(FINAL_BUILD)/correlator.odb VIEWS_SPEF=$(FINAL_BUILD)/correlator.spef \
	  VIEWS_LIBS_SLOW="$(call views_libs,SS)" VIEWS_LIBS_FAST="$(call views_libs,FF)" \
	  VIEWS_MODE_SDC=$(2) VIEWS_SDC_OUT=$(VIEWS_BUILD)/correlator_$(1).sdc \
	  openroad -no_init -exit -threads 4 $(FLOW_PROJECT)/flow/write_sdc_view.tcl > $(VIEWS_BUILD)/sdc_$(1).log 2>&1 || \
	  { tail -20 $(VIEWS_BUILD)/sdc_$(1).log; exit 1; }
	@grep '^write_sdc_view:' $(VIEWS_BUILD)/sdc_$(1).log
endef

# Write the views again only when the final files, their scripts or their settings change
VIEWS_SETTINGS := $(VIEWS_BUILD) $(VIEWS_CALIBRATION_DRIVERS) $(VIEWS_CALIBRATION_LOADS) $(VIEWS_SHIFT_LIMIT) \
  $(VIEWS_RESIDUAL_LIMIT) $(VIEWS_MODEL_KEEP)
VIEWS_INPUTS := $(addprefix $(FINAL_BUILD)/correlator.,odb spef gds v) \
  $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_TOP_SDC) \
  $(addprefix $(FLOW_PROJECT)/flow/,write_views.tcl calibrate_model.tcl calibrate_model.py write_sdc_view.tcl)
# The stage's command names make through a variable: make runs a line that holds $(MAKE) itself even
# under make -n, and this one would write the stage's hash without writing the views.
VIEWS_RUN = $(MAKE) --no-print-directory views-write

views: $(VIEWS_AFTER)
	$(call flow_stage,views,$(VIEWS_INPUTS),$(VIEWS_BUILD)/correlator_fast_early.lib,$(VIEWS_RUN),$(VIEWS_SETTINGS))

views-write:
	@mkdir -p $(VIEWS_BUILD)
	@mkdir -p $(VIEWS_CALIBRATION)
	@for command in set_driving_cell set_load; do \
	  grep -q "^$$command " $(VIEWS_FUNC_SDC) || \
	    { echo "views: FAIL no $$command line in $(VIEWS_FUNC_SDC) to leave out"; exit 1; }; \
	done
	{ grep -v -e '^set_driving_cell ' -e '^set_load ' $(VIEWS_FUNC_SDC) && \
	  printf '%s\n' '' '# Timing model: built tree, functional mode' \
	    'set_propagated_clock [all_clocks]' 'set_case_analysis 0 [get_ports scan_en]'; } > $(VIEWS_MODEL_SDC)
	$(call views_corner,slow,SS,1)
	$(call views_calibrate,slow,SS)
	$(call views_corner,fast,FF,0)
	$(call views_calibrate,fast,FF)
	cp $(FINAL_BUILD)/correlator.gds $(FINAL_BUILD)/correlator.v $(VIEWS_BUILD)/
# The kit has one set of extraction rules, so the one extraction serves both corners.
	cp $(FINAL_BUILD)/correlator.spef $(VIEWS_BUILD)/correlator_slow.spef
	cp $(FINAL_BUILD)/correlator.spef $(VIEWS_BUILD)/correlator_fast.spef
	$(call views_sdc,func,$(VIEWS_FUNC_SDC))
	$(call views_sdc,shift,$(VIEWS_SHIFT_SDC))
	@echo "views: written to $(VIEWS_BUILD)"

# The residual check on bad inputs, from the slow calibration of the last views
# Each case must fail with its message: no merged points listed, the list missing, and a top whose
# slack at each merged point over the tolerance is raised by twice its excess, which turns the
# allowed pessimistic residual into an optimistic one. The first and last need such a point.
VIEWS_RESIDUAL_TEST := $(VIEWS_CALIBRATION)/test
views_residual = python3 $(FLOW_PROJECT)/flow/calibrate_model.py residual --model $(VIEWS_BUILD)/correlator_slow.lib \
  --keep $(VIEWS_MODEL_KEEP) --tolerance $(VIEWS_RESIDUAL_LIMIT) \
  --drivers $(VIEWS_CALIBRATION_DRIVERS) --loads $(VIEWS_CALIBRATION_LOADS) --table $(VIEWS_RESIDUAL_TEST)/residual.csv

# $(1) case name, $(2) expected message (grep -E), $(3) arguments
define views_residual_fails
	@if $(views_residual) $(3) > $(VIEWS_RESIDUAL_TEST)/$(1).log 2>&1; then \
	  tail -3 $(VIEWS_RESIDUAL_TEST)/$(1).log; echo "views-residual-test: FAIL $(1) passed on its bad input"; exit 1; \
	elif ! grep -Eq '$(2)' $(VIEWS_RESIDUAL_TEST)/$(1).log; then \
	  tail -3 $(VIEWS_RESIDUAL_TEST)/$(1).log; echo "views-residual-test: FAIL $(1) failed without '$(2)'"; exit 1; \
	else \
	  grep -E -m 1 '$(2)' $(VIEWS_RESIDUAL_TEST)/$(1).log; echo "views-residual-test: $(1) fails as it should"; \
	fi
endef

views-residual-test:
	@for file in $(VIEWS_BUILD)/correlator_slow.lib $(VIEWS_CALIBRATION)/block.slow.txt \
	  $(VIEWS_CALIBRATION)/top.slow.txt $(VIEWS_CALIBRATION)/merged.slow.csv; do \
	  test -f $$file || { echo "views-residual-test: FAIL no $$file, run make views"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_RESIDUAL_TEST)
	@awk -F, -v limit=$(VIEWS_RESIDUAL_LIMIT) 'NR > 1 && $$5 > limit' $(VIEWS_CALIBRATION)/merged.slow.csv | grep -q . || \
	  { echo "views-residual-test: FAIL no merged point with an excess over $(VIEWS_RESIDUAL_LIMIT) ps to test on"; exit 1; }
	@echo "views-residual-test: the calibration at hand must pass"
	@$(views_residual) --block $(VIEWS_CALIBRATION)/block.slow.txt --top $(VIEWS_CALIBRATION)/top.slow.txt \
	  --merged $(VIEWS_CALIBRATION)/merged.slow.csv > $(VIEWS_RESIDUAL_TEST)/good.log 2>&1 || \
	  { tail -5 $(VIEWS_RESIDUAL_TEST)/good.log; echo "views-residual-test: FAIL the calibration at hand"; exit 1; }
	head -1 $(VIEWS_CALIBRATION)/merged.slow.csv > $(VIEWS_RESIDUAL_TEST)/none.csv
	$(call views_residual_fails,none,FAIL [0-9]+ residuals beyond,--block $(VIEWS_CALIBRATION)/block.slow.txt \
	  --top $(VIEWS_CALIBRATION)/top.slow.txt --merged $(VIEWS_RESIDUAL_TEST)/none.csv)
	$(call views_residual_fails,missing,cannot read the merged points,--block $(VIEWS_CALIBRATION)/block.slow.txt \
	  --top $(VIEWS_CALIBRATION)/top.slow.txt --merged $(VIEWS_RESIDUAL_TEST)/absent.csv)
	awk -v limit=$(VIEWS_RESIDUAL_LIMIT) 'FNR == NR { split($$0, f, ","); \
	    if (FNR > 1 && f[5] > limit) raise[f[1] " " f[2] " " f[3] " " f[4]] = 2 * f[5]; next } \
	  $$1 == "port" && $$3 == "input" { \
	    key = $$2 " " $$4 " " $$5; \
	    if ((key " rise") in raise) $$6 += raise[key " rise"]; \
	    if ((key " fall") in raise) $$7 += raise[key " fall"] } { print }' \
	  $(VIEWS_CALIBRATION)/merged.slow.csv $(VIEWS_CALIBRATION)/top.slow.txt > $(VIEWS_RESIDUAL_TEST)/top_raised.txt
	$(call views_residual_fails,raised,FAIL [0-9]+ residuals beyond,--block $(VIEWS_CALIBRATION)/block.slow.txt \
	  --top $(VIEWS_RESIDUAL_TEST)/top_raised.txt --merged $(VIEWS_CALIBRATION)/merged.slow.csv)
	@echo "views-residual-test: every bad input was rejected"

# Shift a pattern through every chain of the stitched netlist
SCAN_SHIFT := python3 $(FLOW_PROJECT)/scripts/checks/scan_shift.py \
  --lib-dir $(PLATFORM_BUILD)/asap7/lib/NLDM --kit-verilog $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
  --model $(FLOW_PROJECT)/tb/cells/ICGx1_ASAP7_75t_L.v --model $(FLOW_PROJECT)/tb/macros/fakeregfile_128x64.v \
  --testbench $(FLOW_PROJECT)/scripts/checks/scan_shift_tb.sv

scan-shift: scan
	$(SCAN_SHIFT) --chains $(SCAN_BUILD)/chains.txt --netlist $(SCAN_BUILD)/correlator_scan.v --out $(SCAN_BUILD)/shift

# The same on the final, routed netlist, in the chain order of the clock tree stage
scan-shift-final: final
	$(SCAN_SHIFT) --chains $(SCAN_BUILD)/chains_cts.txt --netlist $(FINAL_BUILD)/correlator.v --out $(SCAN_BUILD)/shift_final

# The floorplan rules and utilization on the final layout
floorplan-check-final: final
	openroad -python -exit -threads 8 $(FLOW_PROJECT)/scripts/checks/floorplan_check.py \
	  --floorplan $(FLOW_RESULTS)/2_1_floorplan.odb --placed $(FINAL_BUILD)/correlator.odb \
	  --settings $(FLOW_PROJECT)/flow/config.mk

# The check must reject chains with a skipped flip-flop and a broken link
scan-shift-test: scan
	@mkdir -p $(SCAN_BUILD)/broken
	SCAN_STITCHED_DB=$(BACKEND_RESULTS)/3_place.odb SCAN_CHAINS=$(SCAN_BUILD)/chains.txt \
	  SCAN_BROKEN_NETLIST=$(SCAN_BUILD)/broken/correlator_broken.v \
	  openroad -no_init -exit -threads $(BACKEND_THREADS) $(FLOW_PROJECT)/tests/cases/scan/break_chains.tcl \
	  > $(SCAN_BUILD)/broken/break_chains.log 2>&1 || { tail -20 $(SCAN_BUILD)/broken/break_chains.log; exit 1; }
	@grep '^break_chains:' $(SCAN_BUILD)/broken/break_chains.log
	@if $(SCAN_SHIFT) --chains $(SCAN_BUILD)/chains.txt --netlist $(SCAN_BUILD)/broken/correlator_broken.v --out $(SCAN_BUILD)/broken \
	  > $(SCAN_BUILD)/broken/scan_shift.log 2>&1; then \
	  echo "scan-shift-test: the broken chains passed"; exit 1; \
	fi
	@grep -E '^scan_shift: (PASS|FAIL) chain' $(SCAN_BUILD)/broken/scan_shift.log
	@for chain in 3 6; do \
	  grep -q "^scan_shift: FAIL chain $$chain " $(SCAN_BUILD)/broken/scan_shift.log || \
	    { echo "scan-shift-test: chain $$chain was not caught"; exit 1; }; \
	done
	@for chain in 0 1 2 4 5 7; do \
	  grep -q "^scan_shift: PASS chain $$chain " $(SCAN_BUILD)/broken/scan_shift.log || \
	    { echo "scan-shift-test: intact chain $$chain did not pass"; exit 1; }; \
	done
	@echo "scan-shift-test: both broken chains were rejected, the intact ones passed"

# Insertion delay, skew and clock slew of the built tree at both corners
clock-tree-report: cts
	PLATFORM_DIR=$(PLATFORM_BUILD)/asap7 bash $(FLOW_PROJECT)/scripts/checks/clock_tree.sh \
	  --db $(BACKEND_RESULTS)/4_cts.odb --lib-dir $(PLATFORM_BUILD)/asap7/lib/NLDM \
	  --macro-lib $(PLATFORM_BUILD)/macros/fakeregfile_128x64.lib \
	  --mode func=$(FLOW_PROJECT)/constraints/func.sdc --mode shift=$(FLOW_PROJECT)/constraints/shift.sdc \
	  --wire-rc $(FLOW_PROJECT)/flow/cts_wire_rc.tcl --out $(BACKEND_REPORTS)/clock_tree
