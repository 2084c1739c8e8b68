# Engine ahead of timing-driven placement
source [file join [file dirname [info script]] edge_registers.tcl]
source [file join [file dirname [info script]] .. scripts scan_enable_tree.tcl]
source [file join [file dirname [info script]] edge_strip.tcl]
