source [file join [file dirname [info script]] port_pins.tcl]
source [file join [file dirname [info script]] clock_wire.tcl]
