# relayout_slice: floorplan

# Floorplan
export PRE_FLOORPLAN_TCL = $(REPO)/flow/slice/outline.tcl
export POST_FLOORPLAN_TCL = $(REPO)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(REPO)/flow/slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(REPO)/flow/slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(REPO)/flow/slice/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
