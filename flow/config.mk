# Correlator flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
BUILD_DIR ?= $(PROJECT_DIR)/build

export DESIGN_NAME = correlator
export DESIGN_NICKNAME = correlator
export PLATFORM = asap7
export PLATFORM_HOME = $(BUILD_DIR)/platform
export WORK_HOME ?= $(BUILD_DIR)/flow
export NUM_CORES = 8

# Sources
# design.json lists the RTL in compile order.
DESIGN_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
  DESIGN_FILES := $(patsubst $(PROJECT_DIR)/%,%,$(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv)))
endif
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export CORRELATOR_SDC = $(SDC_FILE)

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/macros/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Libraries and corners
# The first flavour gives the flip-flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and ABC inside 'synth' give slow adders and compares here.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# Floorplan
# The outline of releases 1.0 to 1.3, fixed so that added cells move no pin and change no abstract:
# 4:1 with margins of four rows and 250 rows in the core. flow/floorplan.tcl warns when the
# synthesized cells need more of the core than FLOORPLAN_UTILIZATION, and fails two points over it.
export DIE_AREA = 0 0 278.640 69.660
export CORE_AREA = 1.080 1.080 277.560 68.580
export FLOORPLAN_UTILIZATION = 50
export FLOORPLAN_ASPECT = 4
export SRAM_CHANNEL = 8.0
export SRAM_GAP = 1.5
export WEST_STRIP = 15.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_finish.tcl

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io_pins.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Hold is repaired to 12 ps on estimated wires and to 10 ps on the routed, extracted layout
# (flow/route_post_detail.tcl). Scan links on one leaf carry 11.8 ps or more without delay (run 10).
export HOLD_SLACK_MARGIN = 12
# Repair aims 30% under Liberty's slew limit: placement estimates read long nets' slew about a
# quarter lower than the routed layout's extraction (run 03: 399 ps against a limit of 320).
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Clock tree
# Port budgets follow the tree, so the SDC is read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
