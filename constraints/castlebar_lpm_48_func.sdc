# castlebar_lpm_48, functional mode: the clocks and budgets of the 384-entry top
set clock_period 889
set reg_clock_period 5000
set scan_budget {355 400}
set scan_en_value [expr {[info exists ::env(SCAN_EN)] ? $::env(SCAN_EN) : ""}]
source [file join [file dirname [info script]] castlebar_lpm_common.sdc]
