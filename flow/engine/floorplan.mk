# relayout_engine: floorplan

# Floorplan
export PRE_FLOORPLAN_TCL = $(REPO)/flow/engine/outline.tcl
export POST_FLOORPLAN_TCL = $(REPO)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(REPO)/flow/engine/pins.tcl
export HUB_PIN_ORDER = $(REPO)/build/flow/engine/hub_pin_order.tcl
export MACRO_PLACEMENT_TCL = $(REPO)/flow/engine/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(REPO)/flow/engine/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
