# standard-cell power of the tile in each bench run, at the typical corner
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# the flow's wire estimate from the placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Every file holds every pin of the tile, so each one replaces all of the
# previous run's activity.
foreach {run saif} $::env(POWER_SAIFS) {
  puts "RUN $run"
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation
  report_power -digits 6

  # per-instance table of one run, in the layout of sign-off's
  if {[info exists ::env(POWER_INSTANCES)] && $run eq $::env(POWER_INSTANCES_RUN)} {
    set table [open $::env(POWER_INSTANCES) w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
      puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
  }
}
