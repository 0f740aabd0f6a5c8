# lpm_tile_1250, functional mode: the core clock at 800 ps (1.25 GHz speed grade)
# Everything else is the 1.125 GHz tile's, the port budgets included: the grade
# keeps them (the plan, section "Port budgets at 800 ps").
set clock_period 800
set scan_budget {450 620}
set scan_en_value [expr {[info exists ::env(SCAN_EN)] ? $::env(SCAN_EN) : ""}]
source [file join [file dirname [info script]] lpm_tile_common.sdc]
