# Slice pins, all on the south edge

source [file join [file dirname [info script]] .. scripts pins.tcl]

# Read lane and read requests at the south-west, where lane_rx and req_gen
# sit beside the source SRAMs, and the write lane at the south-east beside
# the destination SRAMs. Control takes the middle, with clk at the centre.
set slice_pin_groups {
  {rd_valid rd_data rq_valid rq_ready rq_addr rq_len}
  {rst_n run_valid run_ready run_data run_done run_done_tag size_valid size_words
   base_valid base_offset stat_clear stat_meta_err stat_ptr_err idle scan_en scan_in scan_out}
  {wb_valid wq_valid wq_ready wq_addr wq_len wr_credit wr_valid wr_data wr_strb}
}

set slice_pins {}
foreach group $slice_pin_groups {
  foreach name $group {
    lappend slice_pins {*}[lreverse [port_bits $name]]
  }
}
set slice_pins [linsert $slice_pins [expr {[llength $slice_pins] / 2}] clk]

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin_row $slice_pins bottom M5 [expr {double([$core xMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}]
check_all_pins_placed
puts "Slice pins: [llength $slice_pins] on the south edge"
