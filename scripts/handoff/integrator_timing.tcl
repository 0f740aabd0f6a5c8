set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set views $::env(CHECK_VIEWS)
set netlist $views/castlebar_lpm/castlebar_lpm.v
set spef $views/castlebar_lpm/castlebar_lpm_$::env(CHECK_VIEW_CORNER).spef
set sdc $views/castlebar_lpm/castlebar_lpm_$mode.sdc
set tile_lib $views/lpm_tile/lpm_tile_$::env(CHECK_VIEW_CORNER).lib
set libs [concat $::env(CHECK_CELL_LIBS) [list $tile_lib]]
foreach file [concat [list $netlist $spef $sdc] $libs] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL missing input $file"
    exit 1
  }
}

# the top's netlist, with every tile a block timed by its own view
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design castlebar_lpm

# The parasitics are read again after the constraints, because the mean clock
# arrival that the port delays use reduces every net before the loads are set.
read_spef $spef
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::env(SCAN_EN) 0
}
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

report_checks -path_delay max -digits 4 -format full_clock_expanded > $::env(CHECK_REPORT_DIR)/${mode}_${corner}_setup.rpt
report_checks -path_delay min -digits 4 -format full_clock_expanded > $::env(CHECK_REPORT_DIR)/${mode}_${corner}_hold.rpt
report_parasitic_annotation > $::env(CHECK_REPORT_DIR)/${mode}_${corner}_annotation.rpt

set out [open $::env(CHECK_FIGURES) w]
puts $out "setup_slack_${mode}_${corner}_ns [format %.6f [expr {[sta::time_ui_sta [worst_slack -max]] * 1e9}]]"
puts $out "hold_slack_${mode}_${corner}_ns [format %.6f [expr {[sta::time_ui_sta [worst_slack -min]] * 1e9}]]"
close $out
puts "DONE $mode $corner"
