# Flat timing of the engine with its eight slices, one mode and one corner (sta)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slices 8
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
puts "Flat timing of relayout_engine, mode $mode, corner $corner"

proc require_file {path} {
  if {![file readable $path]} {
    error "flat_timing: cannot read $path"
  }
  return $path
}

# Libraries and netlists
# The slice comes from its own netlist, so its Liberty views stay unread.
# The kit's SIMPLE libraries put timing groups on some output pins, which
# the timer skips with warning 1212 (the flow suppresses it too).
suppress_msg 1212
foreach library $::env(FLAT_LIBS) {
  read_liberty [require_file $library]
}
read_verilog [require_file $::env(FLAT_ENGINE_V)]
read_verilog [require_file $::env(FLAT_SLICE_V)]
link_design -no_black_boxes relayout_engine

set slice_cells [get_cells u_slice*]
if {[llength $slice_cells] != $slices} {
  error "flat_timing: [llength $slice_cells] instances u_slice*, expected $slices"
}
puts "RESULT cells [llength [get_cells -hierarchical *]]"

# Slice pins that the top leaves open
# The slice's SPEF names them, so reading it warns once a pin (1655), which
# the runner accepts for these pins only.
set open_pins {}
foreach pin [get_pins u_slice*/*] {
  # A hierarchical pin's net is the one above it, in the top
  if {[$pin net] eq "NULL"} {
    lappend open_pins [get_full_name $pin]
  }
}
puts "RESULT open_slice_pins [llength $open_pins]"
foreach pin $open_pins {
  puts "OPEN_PIN $pin"
}

# Parasitics: the top's SPEF and one copy of the slice's for each instance
if {$::env(FLAT_ENGINE_SPEF) ne ""} {
  read_spef [require_file $::env(FLAT_ENGINE_SPEF)]
  for {set index 0} {$index < $slices} {incr index} {
    read_spef -path u_slice$index [require_file $::env(FLAT_SLICE_SPEF)]
  }
}

# Constraints of the mode
# The flow's own switches must not reach sign-off's view of the modes.
set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_SCAN_FREE) 0
set ::env(SDC_TIMING_MODEL) 0
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc [require_file $::env(FLAT_SDC)]
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# SRAM derate
# The engine's constraints do not know the slice's SRAMs, so we take the
# slice's own derate of their typical-only view from its constraints.
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $srams] != 4 * $slices} {
  error "flat_timing: [llength $srams] SRAM instances, expected [expr {4 * $slices}]"
}
set stream [open [require_file $::env(FLAT_SLICE_SDC)]]
set sram_derates [lsearch -all -inline -regexp [split [read $stream] "\n"] {^set_timing_derate .*fakeregfile_128x64}]
close $stream
if {[llength $sram_derates] != 2} {
  error "flat_timing: [llength $sram_derates] SRAM derate lines in $::env(FLAT_SLICE_SDC), expected 2"
}
foreach command $sram_derates {
  eval $command
  puts "SRAM_DERATE $command"
}

# Annotation
# Every net of both levels that has a load must take its wires from the SPEF
# files. The runner allows a few that do not.
if {$::env(FLAT_ENGINE_SPEF) ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat_timing: unparsed annotation report: [string range $annotation 0 400]"
  }
  # A driver whose net has no load has no wire to annotate, so it is only
  # counted apart.
  set listed [lmap line [lsearch -all -inline -regexp [split $annotation "\n"] {^ +\S}] {string trim $line}]
  if {[llength $listed] != $unannotated} {
    error "flat_timing: $unannotated unannotated drivers reported, [llength $listed] listed"
  }
  set loaded {}
  set loadless 0
  foreach name $listed {
    # A port's net carries the port's name.
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      error "flat_timing: unannotated driver $name is neither a port nor a pin"
    }
    # A pin on no net (an unused output) gives the name NULL.
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        set direction [get_property $pin direction]
        if {([$pin is_leaf] && $direction eq "input") || ([$pin is_top_level_port] && $direction eq "output")} {
          incr loads
        }
      }
      $pins finish
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr loadless
    }
  }
  puts "RESULT unannotated [llength $loaded]"
  puts "RESULT unannotated_loadless $loadless"
  foreach name [lrange $loaded 0 199] {
    puts "UNANNOTATED $name"
  }
} else {
  puts "RESULT unannotated none"
}

# Slack
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts [format "RESULT %s %.1f %.1f" $check $wns $tns]
}

# Worst paths across a slice's edge
set boundary {}
foreach pin [get_pins u_slice*/*] {
  if {![regexp {/clk$} [get_full_name $pin]]} {
    lappend boundary $pin
  }
}
puts "RESULT boundary_pins [llength $boundary]"
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 3 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "RESULT crossing_%s %.1f %s %s" $check $slack $start $end]
  }
  if {![llength $paths]} {
    puts "RESULT crossing_$check none"
  }
}
# Worst paths into and out of the SRAMs
set sram_pins [get_pins -of_objects $srams -filter "direction != internal"]
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -through $sram_pins -path_delay $side -group_path_count 3 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "RESULT sram_%s %.1f %s %s" $check $slack $start $end]
  }
  if {![llength $paths]} {
    puts "RESULT sram_$check none"
  }
}

with_output_to_variable crossing {
  report_checks -through $boundary -path_delay max -format full_clock_expanded -digits 1
}
puts "PATH_REPORT_BEGIN"
puts $crossing
puts "PATH_REPORT_END"

# Flat clock arrivals, without the derates, at every register and SRAM
if {$mode eq "func" && $::env(FLAT_CLOCKS) eq "propagated"} {
  unset_timing_derate
  set arrivals {}
  set untimed 0
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
      if {![llength $clocks]} {
        incr untimed
      }
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set count [llength $arrivals]
  if {$count} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts [format "RESULT clk_flat %d %.1f %.1f %.1f %d" $count $mean [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $untimed]
  } else {
    puts "RESULT clk_flat 0"
  }
}
puts "RESULT done"
