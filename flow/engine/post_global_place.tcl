# Engine after timing-driven placement

# Pin registers free for legalisation and repair
set released 0
foreach name $::edge_registers {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Edge registers: $released released"

source [file join [file dirname [info script]] .. scripts spares_and_chains.tcl]
