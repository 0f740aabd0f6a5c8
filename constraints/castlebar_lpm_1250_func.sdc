# castlebar_lpm_1250, functional mode: the core clock at 800 ps (1.25 GHz speed grade);
# the key (355 ps) and result (400 ps) delays stay absolute, as the specification gives them
set clock_period 800
set reg_clock_period 5000
set scan_budget {355 400}
set scan_en_value [expr {[info exists ::env(SCAN_EN)] ? $::env(SCAN_EN) : ""}]
source [file join [file dirname [info script]] castlebar_lpm_common.sdc]
