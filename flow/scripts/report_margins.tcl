# Setup slack of the paths with a margin of their own, slow corner, placement parasitics

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
estimate_parasitics -placement

proc worst_to {label pins margin} {
  if {[llength $pins] == 0} {
    error "report_margins: no endpoint for $label"
  }
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 50] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "report_margins: no timed path for $label"
  }
  set slack [get_property $worst slack]
  puts [format "%s: worst setup slack %.1f ps (at least %.1f), %s -> %s" $label $slack $margin \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  if {$slack < $margin} {
    error "report_margins: $label misses its margin"
  }
}

# Registers of one module whose name matches a pattern, by their D pins
proc register_pins {pattern} {
  set pins {}
  foreach inst [get_cells -quiet *] {
    if {[string match $pattern [get_full_name $inst]]} {
      set pin [get_pins -quiet [get_full_name $inst]/D]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

if {$::env(DESIGN_NAME) eq "relayout_slice"} {
  # The later uniform-tile code adds gates and a flop on the fragment count
  # into meta_enc, which must keep 80 ps at the slow corner.
  set pins {}
  foreach word {0 1 2 3} {
    foreach bit {24 25 26} {
      set index [expr {32 * $word + $bit}]
      lappend pins {*}[register_pins "u_meta_enc/beat_data\\\[$index\\\]*"]
    }
  }
  worst_to "fragment count into meta_enc" $pins 80.0
} else {
  # The allocator's running offset is a one-cycle add-and-select loop.
  # Synthesis merges the loop register with the DST_OFFSET copy.
  set pins [concat [register_pins "u_allocator/offset\\\[*"] [register_pins "u_allocator/dst_offset\\\[*"]]
  worst_to "allocator offset loop" $pins 0.0
}
