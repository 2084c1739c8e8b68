# Setup repair on the legal placement

# repair_design buffers scan_en for slew and fanout only, and its tree over
# every flop and clock gate missed the port budget by up to 120 ps while
# every functional path met. repair_timing rebuilds the failing branches
# here, and the cells are legalised again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supply pins of the cells added since the power grid was built
global_connect
