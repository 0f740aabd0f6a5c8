# lpm_tile_48, functional mode: the clock and port budgets of the 48-entry tile
set clock_period 889
set scan_budget {450 620}
set scan_en_value [expr {[info exists ::env(SCAN_EN)] ? $::env(SCAN_EN) : ""}]
source [file join [file dirname [info script]] lpm_tile_common.sdc]
