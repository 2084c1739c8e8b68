# Channels open to buffers once the cells are legal

set block [ord::get_db_block]
set opened 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr opened
}
puts "Engine channels: $opened placement blockages removed"

source $::env(REPO)/flow/scripts/place_repair.tcl
