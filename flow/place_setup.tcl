source [file join [file dirname [info script]] read_registers.tcl]
source [file join [file dirname [info script]] datapath_regions.tcl]
