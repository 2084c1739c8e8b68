# Slice power grid: M1 and M2 rails, M5 straps that are the slice's supply pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M5 straps run over the SRAMs too, whose obstructions stop at M4.
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08

# Rows beside the SRAMs
# The rows between the SRAM stacks start 2 um east of the west SRAMs' edge,
# between two straps of the regular pitch, so the first 3.8 um of each rail
# was fed from one end only. Static drop reached 0.93% at a leaf clock buffer
# there. One extra pair of straps crosses the rails' west ends. On the east
# side a strap of the regular pitch already lies within 0.3 um of the ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match "*u_src_buf/*" [$inst getName]]} {
    lappend row_start [expr {double([[$inst getBBox] xMax]) / $dbu + 2.0}]
  }
}
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set west_offset [expr {[lindex [lsort -real $row_start] 0] - $core_x + 0.1}]
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset $west_offset \
  -number_of_straps 1
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# SRAMs
# The fakeregfile's VDD and VSS are M4 bars across its full width, which
# the M5 straps above take by vias.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
