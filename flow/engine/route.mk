# relayout_engine: routing

# The slice's first detailed routing, with the platform's uniform
# adjustment of 0.25, crowded M2 beside the cells' pins (see the slice's
# route.mk). The engine's band and column hold its cells as densely, so M2
# and M3 get less capacity here too, and M4 to M7, which also cross the
# slices, more.
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/scripts/route_layers.tcl
export ROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.35 M4 0.15 M5 0.15 M6 0.15 M7 0.15

# Final netlist
export PRE_FINAL_REPORT_TCL = $(REPO)/flow/scripts/unique_names.tcl
