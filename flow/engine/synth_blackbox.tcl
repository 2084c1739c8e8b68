# Slice instances as plain macro cells
# The black box keeps the slice's default PIXELS_PER_CYCLE as an instance
# parameter, which the netlist reader of OpenROAD cannot parse.
setparam -unset PIXELS_PER_CYCLE t:relayout_slice
