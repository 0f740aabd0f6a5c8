foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

# constraints of the mode, with the tree built and scan_en held as sign-off holds it
set ::clock_tree_built 1
if {$::env(PATHS_MODE) eq "func"} {
  set ::env(SCAN_EN) 0
}
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# every endpoint within the window, its worst path with wires shown apart
set window $::env(PATHS_WINDOW)
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window \
  -fields {input_pins} -digits 4 > $::env(PATHS_OUT)
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 10 \
  -fields {input_pins} -digits 4 > [file rootname $::env(PATHS_OUT)].hold
report_clock_min_period > [file rootname $::env(PATHS_OUT)].period
