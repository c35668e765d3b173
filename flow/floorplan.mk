# floorplan
# The outline is derived in the physical design document from the first synthesis.
export CORE_AREA = 15.36 3.78 3870.72 967.68
export DIE_AREA = 0 0 3886.08 971.46
# The reduced outline keeps the west and east pins that this outline places, so both place them
# from this core.
export BASE_CORE_AREA := $(CORE_AREA)
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 0 0

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
