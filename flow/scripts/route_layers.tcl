# Global-route layer adjustments, ahead of global routing only
# ROUTE_LAYER_ADJUSTMENTS lists layer and adjustment pairs. They are set
# here, not in the floorplan, so that routability-driven placement keeps the
# platform's uniform figure and does not inflate cells for them.
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
    puts "route_layers: $layer adjustment $adjustment"
  }
}
