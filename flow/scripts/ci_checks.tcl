# Constraints, macros and supplies of a placed level

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report_check {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Messages of the tool, one a line
proc tool_messages {text} {
  set messages {}
  foreach line [split $text "\n"] {
    if {[regexp {\[(WARNING|ERROR|CRITICAL)} $line]} {
      lappend messages [string trim $line]
    }
  }
  return $messages
}

# The committed SDC against the placed netlist
# Every warning while it is read counts, above all a name that matches
# nothing, which write_sdc would drop silently from the flow's own copies.
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(SDC_FILE)} read_error]
set messages [tool_messages [utl::redirectStringEnd]]
if {$read_failed} {
  lappend messages $read_error
}
report_check sdc_read [expr {[llength $messages] == 0}] \
  "[file tail $::env(SDC_FILE)]: [llength $messages] messages [join [lrange $messages 0 4] { | }]"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::redirectStringBegin
check_setup -verbose
set setup_text [string trim [utl::redirectStringEnd]]
report_check check_setup [expr {$setup_text eq ""}] \
  "[llength [split $setup_text "\n"]] lines [string range $setup_text 0 400]"

# Port delays, read back from the constraints as the timer holds them
set written [file join $::env(OBJECTS_DIR) ci_constraints.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set constraints [read $handle]
close $handle
set delayed [dict create]
foreach line [split $constraints "\n"] {
  if {[regexp {^set_(input|output)_delay } $line -> direction]} {
    foreach {- names} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
      foreach name $names {
        dict set delayed $direction $name 1
      }
    }
    foreach {- name} [regexp -all -inline {get_ports ([^\s\{\]]+)\]} $line] {
      dict set delayed $direction $name 1
    }
  }
}
set undelayed {}
foreach port [all_inputs -no_clocks] {
  if {![dict exists $delayed input [get_full_name $port]]} {
    lappend undelayed [get_full_name $port]
  }
}
foreach port [all_outputs] {
  if {![dict exists $delayed output [get_full_name $port]]} {
    lappend undelayed [get_full_name $port]
  }
}
report_check port_delays [expr {[llength $undelayed] == 0}] \
  "[llength $undelayed] ports without a delay [lrange $undelayed 0 4]"

# Macros: placed, on the manufacturing grid, inside the core, apart
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend illegal "$name unplaced"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name off the [expr {double($grid) / $dbu}] um grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
report_check macros [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 4]"

# Supplies: every supply pin on a net of its kind, and the grid whole
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_check supply_pins [expr {[llength $loose] == 0}] \
  "[llength $loose] supply pins off their net [lrange $loose 0 4]"

# Before detailed placement the cells sit off their rows, so their rail
# pins touch nothing. The grid is then checked alone, and the cells' supply
# pins by their connections above.
set grid_options {}
if {$::env(CHECK_STAGE) in {2_floorplan 3_3_place_gp}} {
  set grid_options -floorplanning
}
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    report_check grid_$net_name 0 "no net $net_name"
    continue
  }
  # The engine's grid has no pins: the chip's bumps feed its M9 straps, as
  # the sign-off configuration's sources give them.
  set net_options $grid_options
  if {[llength [[$block findNet $net_name] getBTerms]] == 0} {
    lappend net_options -dont_require_terminals
  }
  utl::redirectStringBegin
  set grid_failed [catch {check_power_grid -net $net_name {*}$net_options} grid_result]
  set messages [tool_messages [utl::redirectStringEnd]]
  report_check grid_$net_name [expr {!$grid_failed && $grid_result == 1 && [llength $messages] == 0}] \
    "check_power_grid gave $grid_result, [llength $messages] messages [join [lrange $messages 0 2] { | }]"
}

if {$failures} {
  puts "CI checks at $::env(CHECK_STAGE): $failures failed"
  exit 1
}
puts "CI checks at $::env(CHECK_STAGE): all passed"
