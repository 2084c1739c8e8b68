# Engine ahead of the clock tree
source [file join [file dirname [info script]] open_channels.tcl]
source [file join [file dirname [info script]] .. scripts cts_wires.tcl]
