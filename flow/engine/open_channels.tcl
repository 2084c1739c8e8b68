# Channels open to buffers after global placement

set block [ord::get_db_block]
set opened 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr opened
}
puts "Engine channels: $opened placement blockages removed"
