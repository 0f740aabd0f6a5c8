source [file join [file dirname [info script]] top_bumps.tcl]
source [file join [file dirname [info script]] top_pins.tcl]
