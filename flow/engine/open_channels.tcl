# Channels open to the clock tree and its repair

# The channels' blockages hold through placement, so that the top's units
# settle in the band and the column, and the channels keep their area for
# repeaters, clock buffers, spares and the lanes' pipeline registers. In the
# third pass they were opened before timing-driven placement, which then
# left 6,965 cells other than buffers in them, and opened after it, the
# legaliser still moved 167 cells of the column's units into them. The band
# is 36 um and 27% full, so it has room for every unit, which the 18 um band
# of the second pass lacked (DPL-0036 at its east end).
set opened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr opened
}
puts "Engine channels: $opened placement blockages removed"
