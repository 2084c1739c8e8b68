# relayout_slice constraints, in ps and fF as the kit's Liberty

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "relayout_slice.sdc: unknown mode $mode"
}

# Clock
set clk_period 909
if {$mode eq "shift"} {
    set clk_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift
if {$mode eq "shift"} {
    # Shift mode holds scan_en at 1 so that only the chains are timed. In func
    # mode scan_en is left free, which keeps its own paths timed at speed.
    set_case_analysis 1 [get_ports scan_en]
}

# Drive and load
# A session that writes timing views sets SDC_TIMING_MODEL=1 to leave the
# drivers out, because write_timing_model would count them into every arc.
if {![info exists ::env(SDC_TIMING_MODEL)] || !$::env(SDC_TIMING_MODEL)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's SRAM view is typical only, so its arcs get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budget
#
# Every slice port is registered at its pin, and in the engine it meets a
# register of the south band or the west column. The longest such path runs
# about 600 um on M6 and M7 over the south row of slices, in one clk cycle.
# At the slow corner with 5% derate, SDFHx1 gives about 105 ps clock to QN,
# and M6 repeated by BUFx12f_ASAP7_75t_R every 150 to 200 um costs about
# 0.51 ps/um (LVT 0.42), so 600 um with routing detours is taken as 330 ps.
# With 50 ps of skew between the engine's registers and the slice's, the
# engine's side of the path uses 105 + 330 + 50 = 485 ps, rounded to 500 ps.
# The slice then has 909 - 27 - 500 = 382 ps from its pin to its register, or
# from its register to its pin, which a register at the pin meets easily.
# The output side is the same sum with the setup time of the engine's register
# in place of the clock to QN. In shift mode every port gets 20% of the period.
if {$mode eq "func"} {
    set port_budget 500
} else {
    set port_budget [expr {0.2 * $clk_period}]
}

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set_input_delay {*}$clk_outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$clk_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clk_outside -max $port_budget [all_outputs]
set_output_delay {*}$clk_outside -min 0 [all_outputs]
