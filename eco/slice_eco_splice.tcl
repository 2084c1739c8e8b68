# Wires of the respin's touched nets, from the scratch copy into the ECO netlist

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/m1_vias.tcl

read_db $::env(RESULTS_DIR)/6_0_eco_netlist.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file

set trimmed {}
set file [open $::env(RESULTS_DIR)/6_0_eco_trim.txt]
while {[gets $file line] >= 0} {
  lappend trimmed [lindex $line 1]
}
close $file
set trimmed [lsort -unique $trimmed]

# Routed statements of the named nets in a DEF
proc routes_in {path names} {
  set file [open $path]
  set routes [dict create]
  set section ""
  set statement ""
  while {[gets $file line] >= 0} {
    if {[regexp {^(NETS|END NETS)\M} $line -> section]} {
      continue
    }
    if {$section ne "NETS"} {
      continue
    }
    append statement " " $line
    if {[string match {*;} [string trimright $line]]} {
      if {[regexp {^\s*-\s+(\S+)} $statement -> name] && $name in $names} {
        dict set routes $name $statement
      }
      set statement ""
    }
  }
  close $file
  return $routes
}
set routes [dict merge [routes_in $::env(RESULTS_DIR)/6_0_eco_route.def $touched] \
  [routes_in $::env(RESULTS_DIR)/6_0_eco_trimmed.def $trimmed]]

proc via_named {name} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} {
    return [list addTechVia $via]
  }
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return [list addVia $via]
  }
  error "slice_eco_splice: via $name is in neither the technology nor the block"
}

# DEF wiring to odb, as the DEF reader encodes it: each NEW starts a path on
# its layer, * repeats the previous coordinate, and RECT is a patch
# relative to the last point.
foreach name [concat $touched $trimmed] {
  if {![dict exists $routes $name]} {
    error "slice_eco_splice: no routing for $name in the scratch copy"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "slice_eco_splice: no net $name in the ECO netlist"
  }
  if {$name in $trimmed} {
    odb::dbWire_destroy [$net getWire]
  } elseif {[$net getWire] ne "NULL"} {
    error "slice_eco_splice: $name already has wires"
  }
  set text [dict get $routes $name]
  if {![regexp {\+ ROUTED (.*?)\s*(\+ [A-Z]+.*)?;\s*$} $text -> wiring]} {
    error "slice_eco_splice: $name has no routed wiring in the scratch copy"
  }
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $wiring]]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  set count [llength $tokens]
  set x ""
  set y ""
  set expect layer
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      set expect layer
      incr index
      continue
    }
    if {$expect eq "layer"} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "slice_eco_splice: unknown layer $token in $name"
      }
      $encoder newPath $layer ROUTED
      set expect point
      set x ""
      incr index
      continue
    }
    if {$token eq "("} {
      set close [lsearch -start $index $tokens ")"]
      set values [lrange $tokens $index+1 $close-1]
      if {[llength $values] ni {2 3}} {
        error "slice_eco_splice: bad point ( $values ) in $name"
      }
      lassign $values new_x new_y extension
      set x [expr {$new_x eq "*" ? $x : $new_x}]
      set y [expr {$new_y eq "*" ? $y : $new_y}]
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
      set index [expr {$close + 1}]
      continue
    }
    if {$token eq "RECT"} {
      if {[lindex $tokens $index+1] ne "(" || [lindex $tokens $index+6] ne ")"} {
        error "slice_eco_splice: bad RECT in $name"
      }
      $encoder addRect {*}[lrange $tokens $index+2 $index+5]
      incr index 7
      continue
    }
    if {$token in {MASK VIRTUAL TAPER TAPERRULE STYLE}} {
      error "slice_eco_splice: $token in the wiring of $name is not handled"
    }
    lassign [via_named $token] method via
    $encoder $method $via
    incr index
  }
  $encoder end
  puts "slice_eco_splice: $name, [$wire length] dbu of wire"
}

# Vias onto M1 pins, before and after
# A via onto a cell's M1 pin draws an M1 enclosure, so every via that the
# touched nets gain or lose changes M1.
set before [dict create]
set file [open $::env(RESULTS_DIR)/6_0_eco_m1_vias_base.txt]
while {[gets $file line] >= 0} {
  dict lappend before [lindex $line 0] [lrange $line 1 end]
}
close $file
set changed 0
set file [open $::env(RESULTS_DIR)/6_0_eco_m1_vias.txt w]
foreach name [lsort -unique [concat $touched $trimmed [dict keys $before]]] {
  set net [$block findNet $name]
  set after [expr {$net eq "NULL" ? {} : [m1_vias $net]}]
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set gained [lmap via $after {expr {$via in $old ? [continue] : $via}}]
  set lost [lmap via $old {expr {$via in $after ? [continue] : $via}}]
  if {[llength $gained] || [llength $lost]} {
    incr changed
    puts $file "$name gained [list $gained] lost [list $lost]"
  }
}
close $file
puts "slice_eco_splice: $changed touched nets gain or lose vias onto M1 ($::env(RESULTS_DIR)/6_0_eco_m1_vias.txt)"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "slice_eco_splice: [llength $touched] nets routed and [llength $trimmed] trimmed"
