# Setup slack of the respin's paths at the slow corner, routed with SPEF

source $::env(SCRIPTS_DIR)/load.tcl

if {$::env(CORNERS) ne "slow"} {
  error "slice_timing: load the slow corner alone, not '$::env(CORNERS)'"
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
set ::env(SDC_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
puts "slice_timing: $::env(TIMING_ODB) with $::env(TIMING_SPEF)"

proc worst {label paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "slice_timing: no setup path for $label"
  }
  puts [format "slice_timing: %-34s %7.1f ps  %s -> %s" $label [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Fragment count into meta_enc
# The count field of each destination metadata word, bits 24 to 26, from
# tile_ctl's count registers and from any start (the load enable). STA
# reads the brackets of these names as pattern characters, hence the ?.
set counts [get_pins -quiet u_tile_ctl/counts?*/CLK]
if {![llength $counts]} {
  error "slice_timing: no count registers in tile_ctl"
}
foreach word {0 1 2 3} {
  set pins {}
  foreach offset {24 25 26} {
    lappend pins {*}[get_pins -quiet "u_meta_enc/beat_data?[expr {32 * $word + $offset}]?*/D"]
  }
  if {[llength $pins] != 3} {
    error "slice_timing: [llength $pins] count flops of word $word"
  }
  worst "count into meta_enc, word $word" [find_timing_paths -path_delay max -from $counts -to $pins -group_path_count 20]
  worst "any into the count, word $word" [find_timing_paths -path_delay max -to $pins -group_path_count 20]
}

# New nets of the respin
set nets [get_nets -quiet eco_*]
foreach net [lsort [lmap net $nets {get_full_name $net}]] {
  # A tie left alone keeps a net without loads
  if {[llength [get_pins -quiet -of_objects [get_nets $net]]] < 2} {
    continue
  }
  worst "through $net" [find_timing_paths -path_delay max -through [get_nets $net] -group_path_count 20]
}
if {[llength [get_ports -quiet stat_ptr_err]] && [llength [get_nets -quiet eco_ptr_err_d]]} {
  worst "to stat_ptr_err" [find_timing_paths -path_delay max -to [get_ports stat_ptr_err] -group_path_count 20]
}

# Whole slice
worst "slice" [find_timing_paths -path_delay max -group_path_count 1]
