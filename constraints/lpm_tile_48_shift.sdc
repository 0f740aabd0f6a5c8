# lpm_tile_48, scan shift at 100 MHz as in the 1.125 GHz tile
set clock_period 10000
set scan_budget {2000 2000}
set scan_en_value 1
source [file join [file dirname [info script]] lpm_tile_common.sdc]
