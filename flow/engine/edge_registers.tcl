# Pin registers of the south edge, under their pins

# The hub's order interleaves the lanes' bytes along the whole edge. Left to
# timing-driven placement, the pin registers of a lane followed their slice:
# in the third pass the four quarters of lane 0's write FIFO stood between
# 80 and 122 um, while their pins span the die, and every fabric bit then
# crossed the band twice (output setup -214.9 ps into fab_wr_data). Each
# register that a south pin loads or drives is placed under its pin here and
# held through global placement (engine/post_global_place.tcl releases it),
# so that the one long wire of a bit runs between the register and its
# slice. Registers fill eight rows above the edge in pin order, so that
# neighbours in a row stand eight pins apart.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set edge_rows 8
set row_height [expr {round(0.27 * $dbu)}]

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Register behind a port net, through at most two buffers or inverters
proc port_register {net direction depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      return $inst
    }
    set master [[$inst getMaster] getName]
    if {$depth > 0 && [regexp {^(BUF|INV)} $master]} {
      set next [expr {$direction eq "INPUT" ? [$inst findITerm Y] : [$inst findITerm A]}]
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        set found [port_register [$next getNet] $direction [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set edge {}
set seen [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND CLOCK} || [$port getNet] eq "NULL"} {
    continue
  }
  set box [$port getBBox]
  if {[$box yMin] > [$core yMin]} {
    continue
  }
  set register [port_register [$port getNet] [$port getIoType] 2]
  if {$register ne "" && ![dict exists $seen [$register getName]]} {
    dict set seen [$register getName] 1
    lappend edge [list [expr {([$box xMin] + [$box xMax]) / 2}] $register]
  }
}
if {[llength $edge] < 2176} {
  error "edge_registers: [llength $edge] pin registers on the south edge, expected at least 2176"
}

# Registers in pin order over a number of rows, from a first row outwards
proc place_rows {entries first_y step rows} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry pin_x register
    set width [[$register getMaster] getWidth]
    set x [expr {$site_width * round(($pin_x - $width / 2.0) / $site_width)}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    $register setLocation $x [expr {$first_y + ($index % $rows) * $step}]
    $register setPlacementStatus FIRM
    lappend ::edge_registers [$register getName]
    incr index
  }
  return $index
}

set ::edge_registers {}
set placed [place_rows $edge [expr {[$core yMin] + $row_height}] $row_height $edge_rows]
puts "Edge registers: $placed pin registers under their pins in $edge_rows rows"

# Write FIFO pointers beside their quarter
# Global placement pulled each quarter's pointers to its lane's handshake
# logic in the middle of the edge, and the read multiplexer with them. On
# closure round 9's global routes, lane 0's quarter 3 had its pointers at
# x = 195 to 201 um and its pin registers at 380 to 468 um, and each of the
# quarter's 36 bits then ran 258 um from the multiplexer to its pin register
# (about 200 ps at SS through four BUFx12f). The pointers are placed at the
# middle of their quarter's pin registers, each lane a little apart, in the
# three rows above the edge registers, and held like them through global
# placement.
set quarters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_fab_coll/g_lane\\\[(\d)\\\]\.g_quarter\\\[(\d)\\\]\.(pin_bits|read_ptr|write_ptr)\\\[} \
        [$inst getName] -> lane quarter kind] && [is_register $inst]} {
    dict lappend quarters "$lane $quarter" [list $kind $inst]
  }
}
set site_width [expr {round(0.054 * $dbu)}]
set pointers 0
dict for {key members} $quarters {
  lassign $key lane quarter
  set xs {}
  set regs {}
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "pin_bits"} {
      lassign [$inst getLocation] x y
      lappend xs $x
    } else {
      lappend regs $inst
    }
  }
  if {[llength $xs] != 36 || [llength $regs] != 6} {
    error "edge_registers: lane $lane quarter $quarter has [llength $xs] pin registers and [llength $regs] pointer registers, expected 36 and 6"
  }
  set center [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set index 0
  foreach inst $regs {
    set width [[$inst getMaster] getWidth]
    set x [expr {$center + ($lane - 4) * 4 * $site_width * 10 + ($index / 3) * $width}]
    set x [expr {$site_width * round(double($x) / $site_width)}]
    set row [expr {$edge_rows + 1 + $index % 3}]
    $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lappend ::edge_registers [$inst getName]
    incr index
    incr pointers
  }
}
if {[dict size $quarters] != 32} {
  error "edge_registers: [dict size $quarters] write FIFO quarters, expected 32"
}
puts "Edge registers: $pointers write FIFO pointer registers beside their quarters"

# Registers on the way to each slice
# g_slice_port holds each slice's reset, run word and base, and is meant to
# stand beside the slice's pins: in the south band under a south slice, in
# the middle channel under a north one. Left to global placement behind the
# channels' blockages, slice 7's stood over 300 um from its pins.
set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set slice_port 0
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} {
    continue
  }
  set entries {}
  foreach iterm [$slice getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [port_register [$iterm getNet] OUTPUT 2]
    if {$register ne "" && [string match g_slice_port* [$register getName]] && ![dict exists $seen [$register getName]]} {
      dict set seen [$register getName] 1
      set box [$iterm getBBox]
      lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2}] $register]
    }
  }
  set top [expr {[[$slice getBBox] yMin] - $halo - $row_height}]
  set top [expr {[$core yMin] + $row_height * int(($top - [$core yMin]) / $row_height)}]
  incr slice_port [place_rows $entries $top -$row_height $edge_rows]
}
puts "Edge registers: $slice_port slice port registers under their slices' pins"
