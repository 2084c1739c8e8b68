# Vias of a net's wire whose bottom layer is M1, as "x y via"

proc m1_vias {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set vias {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_JUNCTION]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[[$via getBottomLayer] getName] eq "M1"} {
        lappend vias "$point [$via getName]"
      }
    }
  }
  return [lsort $vias]
}
