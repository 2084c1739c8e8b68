# Engine after resizing
source [file join [file dirname [info script]] evict_macros.tcl]
source [file join [file dirname [info script]] open_channels.tcl]
