# Engine pins: the hub's order on the south edge, everything else west

source [file join [file dirname [info script]] .. plan.tcl]
source [file join [file dirname [info script]] .. scripts pins.tcl]
source $::env(HUB_PIN_ORDER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# South edge, west to east in the hub interface table's order, clear of
# the M5 strap pairs (plan.tcl)
set south_pins {}
foreach entry $hub_pin_order {
  lappend south_pins {*}[port_bits $entry]
}
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
place_pin_row $south_pins bottom M5 $core_west $core_east [engine_m5_strap_ranges $core_west $core_east]

# West edge, south to north: scan, core reset and descriptor beside the
# dispatcher, then the AXI4-Lite port and irq of axil_front
set taken [dict create]
foreach pin $south_pins {
  dict set taken $pin 1
}
set west_pins {}
foreach pattern {scan_en scan_in* scan_out* rst_n desc_* axil_clk axil_rst_n axil_* irq} {
  set matched {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match $pattern $name] && ![dict exists $taken $name] && [$port getSigType] ni {POWER GROUND}} {
      lappend matched $name
    }
  }
  foreach name [lsort -dictionary $matched] {
    lappend west_pins $name
    dict set taken $name 1
  }
}
place_pin_row $west_pins left M4 [expr {double([$core yMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}]

check_all_pins_placed
puts "Engine pins: [llength $south_pins] on the south edge, [llength $west_pins] on the west edge"
