# Slice instances as plain macro cells
# The black box keeps the slice's default PIXELS_PER_CYCLE as an instance
# parameter, which the netlist reader of OpenROAD cannot parse.
setparam -unset PIXELS_PER_CYCLE t:relayout_slice

# State registers as written
# We keep state in its RTL encoding, because FSM recoding made it one-hot and
# left the binary register behind as an unnamed copy for the ready logic, so
# the netlist no longer paired with the RTL register by register.
setattr -set fsm_encoding {"none"} w:state
