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
