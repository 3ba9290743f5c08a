source [file join [file dirname [info script]] payload.tcl]
source [file join [file dirname [info script]] clock_root.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] channels.tcl]
