# Engine ahead of global routing
source [file join [file dirname [info script]] .. scripts route_layers.tcl]

# Cells off the slices before each legalisation
# Repair after global routing puts buffers along a net's straight path,
# which can lie over a slice, and the legaliser then found no site within
# its reach (DPL-0036) in the third pass. Each detailed_placement of the
# stage first moves such cells past the slice's nearest edge.
if {[info procs ::global_route_detailed_placement] eq ""} {
  rename ::detailed_placement ::global_route_detailed_placement
  proc ::detailed_placement {args} {
    set ::evict_rows_halo 1
    source $::env(REPO_DIR)/flow/engine/evict_macros.tcl
    return [::global_route_detailed_placement {*}$args]
  }
}
