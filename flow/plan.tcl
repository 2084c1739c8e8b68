# Floorplan plan of both levels, in um

# slice_growth is the slice's standard-cell area at global route (taps,
# spares, clock tree and repair included) over its synthesized cell area with
# every flop counted as a scan flop and the taps: 6,625.5 over 5,860.2 um2
# on the slice with parked words (1.15 in the second pass). It projects the
# routed utilization from the netlist at the floorplan.
# band is the south band's height. In the second pass's engine, 3,963 nets
# crossed the die's middle, 2,243 of them with every pin within 40 um of the
# south edge, while an 18 um band has about 1,180 horizontal tracks on M2, M4
# and M6 together; global routing overflowed by 73,768 there. With 36 um,
# 1,714 nets that stay within 40 um of the south edge crossed the band at
# x = 240 um after the tree of closure run 2, against about 1,820 tracks on
# M2, M4 and M6 after the routing adjustments, and global routing left 3,637
# of overflow in the band's middle, 3,577 of it horizontal. 48 um gives a
# third more tracks.
# column is the west column's width. The slice's shape follows from the
# engine's 3:2 outline, so the column grows by 1.5 times the band's growth
# and the slice keeps its outline.
# slice_width and slice_height are the slice's outline, frozen with the RTL
# from the first synthesis at 53%.
array set ::plan {
  slice_width 108.000
  slice_height 134.460
  slice_utilization 0.53
  slice_growth 1.13
  slice_margin 0.54
  engine_margin 1.08
  column 30.0
  band 48.0
  channel 10.0
  slice_grid_x 0.432
  slice_grid_y 0.27
}

# Engine die for a slice die of width by height: two rows of four slices
# beside the west column and above the south band.
proc engine_die {width height} {
  set die_width [expr {2 * $::plan(engine_margin) + $::plan(column) + 4 * $width + 3 * $::plan(channel)}]
  set die_height [expr {2 * $::plan(engine_margin) + $::plan(band) + 2 * $height + $::plan(channel)}]
  return [list $die_width $die_height]
}

# The engine's M5 supply straps (engine/pdn.tcl): pairs of VDD and VSS
# straps, offset is the first strap's centre from the core's west edge.
# They run down to the core's south edge, so a south pin on M5 under a pair
# can't leave northwards on its own layer, and the pair's via stack in the
# first rows meets its escape on M3 and M4. In closure run 19, 20 of the
# 21 violations left by detailed routing lay at one such pair, with one
# pin under a strap and one 36 nm beside it. strap_pin_clearance is the
# space kept between a pair and any south pin: three M5 tracks.
array set ::plan {
  engine_m5_width 0.12
  engine_m5_spacing 0.072
  engine_m5_pitch 4.32
  engine_m5_offset 1.08
  strap_pin_clearance 0.144
}

# Ranges {low high} in um that the engine's M5 strap pairs cover, widened
# by the pin clearance, between core edges from and to
proc engine_m5_strap_ranges {from to} {
  set ranges {}
  set width $::plan(engine_m5_width)
  set pair [expr {2 * $width + $::plan(engine_m5_spacing)}]
  set clearance $::plan(strap_pin_clearance)
  for {set centre [expr {$from + $::plan(engine_m5_offset)}]} {$centre - $width / 2 < $to} \
      {set centre [expr {$centre + $::plan(engine_m5_pitch)}]} {
    set low [expr {$centre - $width / 2}]
    lappend ranges [list [expr {$low - $clearance}] [expr {$low + $pair + $clearance}]]
  }
  return $ranges
}
