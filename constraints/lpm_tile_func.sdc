set clock_period 889
set scan_budget {450 620}
set scan_en_value [expr {[info exists ::env(SCAN_EN)] ? $::env(SCAN_EN) : ""}]
source [file join [file dirname [info script]] lpm_tile_common.sdc]
