# lpm_tile_lp, functional mode: the clock and port budgets of the 1.125 GHz tile
set clock_period 889
set scan_budget {450 620}
set scan_en_value [expr {[info exists ::env(SCAN_EN)] ? $::env(SCAN_EN) : ""}]
source [file join [file dirname [info script]] lpm_tile_common.sdc]
