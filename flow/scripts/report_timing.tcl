# Setup timing of a level at one stage, slow corner, with placement parasitics

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
estimate_parasitics -placement

puts "Timing of $::env(DESIGN_NAME) at $stage"
# Worst of the paths found, one for each path group
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

report_wns -max
report_tns -max
foreach scene $::env(CORNERS) {
  set worst [worst_path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1]]
  if {$worst eq ""} {
    error "report_timing: no setup path at $scene"
  }
  puts "Worst setup slack at $scene: [format %.1f [get_property $worst slack]] ps"
}

# Hold, with ideal clocks until the tree is built
set worst [worst_path [find_timing_paths -path_delay min -scenes fast -group_path_count 1]]
if {$worst eq ""} {
  error "report_timing: no hold path at fast"
}
puts "Worst hold slack at fast: [format %.1f [get_property $worst slack]] ps"

# Standard cells, without the macros
set cell_count 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "Standard cells: %d, %.1f um2" $cell_count $cell_area]

# scan_en fans out to every flop and clock gate, so its tree is reported
# apart from the functional paths.
set functional_inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
foreach {label from} [list registers [all_registers -clock_pins] "inputs other than scan_en" $functional_inputs] {
  set worst [worst_path [find_timing_paths -path_delay max -scenes slow -from $from -group_path_count 1]]
  if {$worst ne ""} {
    puts [format "Worst setup slack at slow from %s: %.1f ps, %s -> %s" $label [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

# Worst endpoints, grouped by the module pair they join
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set groups [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    break
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set key "[regsub {/[^/]*$} [regsub {^([^/]+(/[^/]+)?)/.*} $from {\1}] {}] -> [regsub {/[^/]*$} [regsub {^([^/]+(/[^/]+)?)/.*} $to {\1}] {}]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $from $to]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}
puts "Failing endpoints by module pair (count, worst slack, worst start and end):"
dict for {key value} $groups {
  lassign $value count slack from to
  puts [format "  %-60s %5d %8.1f  %s -> %s" $key $count $slack $from $to]
}

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
