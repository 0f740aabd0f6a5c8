source [file join [file dirname [info script]] scan_restitch.tcl]
source [file join [file dirname [info script]] signoff_budgets.tcl]

# Port budgets count from the mean clock arrival, which the constraints find
# only once the tree exists, so they are read again before timing repair. The
# output budgets are then given as sign-off reads them, so that repair does
# not upsize the output paths for the router's own reading.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
corner_output_budgets slow fast $::env(TILE_REPORTS)/cts_output_budgets.rpt
repair_timing_helper

# downsizing on paths with slack
# Slack beyond the repair's margins goes to smaller cells and buffers.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
