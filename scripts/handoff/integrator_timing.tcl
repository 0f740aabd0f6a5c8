set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set views $::env(CHECK_VIEWS)
set level $::env(CHECK_LEVEL)
set view_corner $::env(CHECK_VIEW_CORNER)
set netlist $views/$level/$level.v
set spef $views/$level/${level}_$view_corner.spef
set sdc $views/$level/${level}_${mode}_$view_corner.sdc
set libs $::env(CHECK_CELL_LIBS)
if {$level eq "castlebar_lpm"} {
  lappend libs $views/lpm_tile/lpm_tile_$view_corner.lib
}
foreach file [concat [list $netlist $spef $sdc] $libs] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL missing input $file"
    exit 1
  }
}

# the level's netlist, with every tile of the top a block timed by its own view
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

# The constraints are read as an integrator's timer reads them: no variable,
# flag or helper is set beforehand, and the clocks are propagated only where
# the constraints say so. Any command of the sign-off tool's helper that the
# constraints bring in fails the check.
read_sdc $sdc
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]
    || [namespace exists ::clock_arrival]} {
  puts "FAIL $sdc brought in the sign-off tool's mean-arrival helper"
  exit 1
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    puts "FAIL $sdc leaves clock [get_name $clock] ideal"
    exit 1
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

report_checks -path_delay max -digits 4 -format full_clock_expanded > $::env(CHECK_REPORT_DIR)/${level}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -digits 4 -format full_clock_expanded > $::env(CHECK_REPORT_DIR)/${level}_${mode}_${corner}_hold.rpt
report_parasitic_annotation > $::env(CHECK_REPORT_DIR)/${level}_${mode}_${corner}_annotation.rpt

set out [open $::env(CHECK_FIGURES) w]
puts $out "setup_slack_${mode}_${corner}_ns [format %.6f [expr {[sta::time_ui_sta [worst_slack -max]] * 1e9}]]"
puts $out "hold_slack_${mode}_${corner}_ns [format %.6f [expr {[sta::time_ui_sta [worst_slack -min]] * 1e9}]]"
close $out
puts "DONE $level $mode $corner"
