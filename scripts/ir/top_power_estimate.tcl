# Power of the top's own cells before the top has a measured virus power.
# Activity is assumed, not simulated: key bits toggle every cycle as in the
# virus run, every other input at a tenth of that. Its figures are estimates.
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_ODB)
set ::clock_tree_built 1
set ::env(SCAN_EN) 0
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports key_addr*] -activity 1.0
report_power

set out [open $::env(ESTIMATE_POWER) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master eq "lpm_tile" || [string match fake* $master]} {
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $out "[get_full_name $inst]\t$master\t$internal\t$switching\t$leakage\t$total"
}
close $out
