export DESIGN_NAME = rudbeckia_eq
export DESIGN_NICKNAME = rudbeckia_eq
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR = $(PROJECT_DIR)/flow

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc


include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

# repair margins
# Routed wires come out longer than placement's estimates (an SRAM output at 85 fF against its
# limit of 64 in run 09). In run 26 the worst SRAM output left by repair at 40 fF reached 48 fF by
# the tree, through detailed placement and a larger first buffer, and 64.2 fF once routed and
# rerouted by the ECO rounds, 1.36 times the estimate at the tree. At a margin of 50% repair
# leaves at most 32 fF, which comes to about 55 fF routed. Only 39 more buffers were needed.
export CAP_MARGIN = 50
export SLEW_MARGIN = 20
