# Sign-off times one corner and one mode a session, in OpenSTA. The repair
# session loads both corners in the router, whose form of the mean-arrival
# helper chooses other reference registers, so its port budgets differ.
foreach file [concat $::env(FIG_LIBS) $::env(FIG_LEFS) [list $::env(FIG_DEF) $::env(FIG_SPEF) $::env(FIG_SDC)]] {
  if {![file readable $file] || [file size $file] == 0} {
    puts stderr "FAIL missing input $file"
    exit 1
  }
}
foreach lib $::env(FIG_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FIG_LEFS) {
  read_lef $lef
}
read_def $::env(FIG_DEF)
read_spef $::env(FIG_SPEF)
set ::clock_tree_built 1
foreach {name value} $::env(FIG_VARS) {
  set ::env($name) $value
}
read_sdc $::env(FIG_SDC)
set_propagated_clock [all_clocks]

set label $::env(FIG_LABEL)
set out [open $::env(FIG_OUT) w]
puts $out "setup_slack_${label}_ps [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $out "hold_slack_${label}_ps [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
close $out
report_checks -path_delay max -digits 1 > [file rootname $::env(FIG_OUT)]_setup.rpt
report_checks -path_delay min -digits 1 > [file rootname $::env(FIG_OUT)]_hold.rpt

# stop on a miss
# Where the stage must end on figures that agree with sign-off, a negative
# slack here fails it, and the stage's database is removed.
if {[info exists ::env(ECO_STOP_ON_SLACK)] && $::env(ECO_STOP_ON_SLACK) eq "1"} {
  foreach side {max min} {
    set slack [sta::worst_slack_cmd $side]
    if {$slack < 0} {
      puts stderr "FAIL $label [expr {$side eq "max" ? "setup" : "hold"}] slack [format %.2f [expr {$slack * 1e12}]] ps"
      exit 1
    }
  }
}
puts "DONE $label"
