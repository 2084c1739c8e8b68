# Engine: extraction of a routed database, in a session of its own
#
# extract_parasitics leaves the session's wires unfit for detailed_route:
# on closure round 6's routed engine the router's first iteration found
# 792,516 violations at 10% after it, and none without it. The timing ECO
# (engine/route_timing.tcl) therefore reads this SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_SOURCE).odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SOURCE).spef
