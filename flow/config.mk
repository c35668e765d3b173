export DESIGN_NAME = rudbeckia_eq
export DESIGN_NICKNAME = rudbeckia_eq
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR = $(PROJECT_DIR)/flow

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

include $(FLOW_DIR)/synth.mk

# floorplan
# The outline is derived in the physical design document from the first synthesis.
export CORE_AREA = 15.36 3.78 3810.72 952.56
export DIE_AREA = 0 0 3826.08 956.34
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 0 0

# placement
export PLACE_DENSITY = 0.55
# The routability mode diverged here and stopped at 19% overflow, which legalization then moved
# cells up to 200 um to clear. Without it the placer converges to 10%.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.03

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
