# Channels open to legalisation, repair and the clock tree

# The channels' blockages hold through global placement and resizing, so
# that the top's units settle in the band and the column, and the channels
# keep their area for repeaters, clock buffers, spares and the lanes'
# pipeline registers. In the third pass they were opened before
# timing-driven placement, which then left 6,965 cells other than buffers in
# them. Held until the tree, they left the legaliser no site for the
# repeaters that resizing had put over the slices and that
# engine/evict_macros.tcl moves past the slices' edges (DPL-0036). Opened
# after global placement, the legaliser moved 167 cells of the column's
# units into them.
set opened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr opened
}
puts "Engine channels: $opened placement blockages removed"
