source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets count from the mean clock arrival, which the constraints find
# only once the tree exists, so they are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
