source [file join [file dirname [info script]] power_test.tcl]
source $::env(POWER_TEST_PRE_CTS_TCL)
