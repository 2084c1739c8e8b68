# Routing of the respin's touched nets in the scratch copy, every other wire held

source $::env(SCRIPTS_DIR)/load.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco_held.def
set block [ord::get_db_block]

set file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file
set routable {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routable [$net getName]
  }
}
if {[lsort $routable] ne [lsort $touched]} {
  error "slice_eco_route: the scratch copy routes [llength $routable] nets, not the [llength $touched] touched ones"
}

# Guides, then detailed routing until the touched nets are clean or the
# iterations end. The held nets are special, so no iteration moves them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
log_cmd global_route
set drc_report $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt
log_cmd detailed_route -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -output_drc $drc_report -verbose 1

set unrouted {}
foreach name $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "slice_eco_route: unrouted [join $unrouted]"
}

# Violations
# Only the touched nets are routed and checked here, so every violation in
# the report involves one of them.
set violations 0
set file [open $drc_report]
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    incr violations
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    puts "slice_eco_route: $type between $sources"
  }
}
close $file
if {$violations} {
  error "slice_eco_route: $violations violations left"
}

write_def $::env(RESULTS_DIR)/6_0_eco_route.def
