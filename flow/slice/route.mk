# relayout_slice: routing
# Only M2 to M5 carry the slice's signals. With the platform's uniform
# adjustment of 0.25, global routing put 46% on M2 and 51% on M3 against 20%
# and 15% on M4 and M5, and detailed routing left 15,503 violations after its
# first pass, 5,000 of them end-of-line keep-outs on M2 beside the cells' pins.
# M2 and M3 get less capacity in global routing, so that longer wires go up.
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/scripts/route_layers.tcl
export ROUTE_LAYER_ADJUSTMENTS = M2 0.55 M3 0.4 M4 0.15 M5 0.15

# Detailed routing
# The router runs until no violation is left or its iterations end. In the
# third pass it was stopped after three iterations (13,137, 1,762 and 1,394
# violations), which left 57 shorts for LVS to find.

# Final netlist
export PRE_FINAL_REPORT_TCL = $(REPO)/flow/scripts/unique_names.tcl
