# Setup repair on the legal placement

# repair_design buffers scan_en for slew and fanout only, and its tree over
# every flop and clock gate missed the port budget by up to 120 ps while
# every functional path met. repair_timing rebuilds the failing branches
# here, and the cells are legalised again.
# A level may cap the repair's iterations (PLACE_REPAIR_ITERATIONS) where
# its worst paths are set by the RTL and repair would only loop on them.
estimate_parasitics -placement
if {[info exists ::env(PLACE_REPAIR_ITERATIONS)]} {
  repair_timing_helper -setup -max_iterations $::env(PLACE_REPAIR_ITERATIONS)
} else {
  repair_timing_helper -setup
}
detailed_placement

# Legalising after repair moves cells off their wires' estimates. In the
# engine that left wires of up to 570 ps of slew, one of them on its
# second-worst setup path, so slew and load are repaired once more.
estimate_parasitics -placement
repair_design_helper
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supply pins of the cells added since the power grid was built
global_connect
