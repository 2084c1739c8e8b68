# Engine power grid: rails, M5 to M7 straps, an M8 and M9 mesh, slices on their M5 pins

source [file join [file dirname [info script]] .. plan.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Engine grid
# The chip's bumps feed the M9 straps, so the grid has no pins of its own.
# M5 straps serve only the band, the column and the channels, because the
# slices block M5. Via cuts between M6 and M7 and between M8 and M9 keep
# the deck's spacing (V6 0.045 um, V8 0.057 um) only at these pitches.
define_pdn_grid -name engine -voltage_domains CORE
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps' geometry is the plan's, since engine/pins.tcl keeps the
# south pins clear of them.
add_pdn_stripe -grid engine -layer M5 -width $::plan(engine_m5_width) -spacing $::plan(engine_m5_spacing) \
  -pitch $::plan(engine_m5_pitch) -offset $::plan(engine_m5_offset)
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Slices
# A slice's supply pins are its M5 straps, which the M6 straps cross.
define_pdn_grid -name slices -macro -cells relayout_slice -voltage_domains CORE \
  -halo {0.3 0.3 0.3 0.3}
add_pdn_connect -grid slices -layers {M5 M6}
