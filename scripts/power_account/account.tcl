# per-instance power, the nets each cell drives and their capacitance, at the typical corner
foreach lef $::env(ACCOUNT_LEFS) {
  read_lef $lef
}
foreach lib $::env(ACCOUNT_LIBS) {
  read_liberty $lib
}
read_def $::env(ACCOUNT_DEF)

# Sign-off's loads are read as its power script reads them, in its units, and
# the estimate's as the project's power script reads the tile's constraints.
if {$::env(ACCOUNT_SPEF) ne ""} {
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $::env(ACCOUNT_SDC)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ACCOUNT_SPEF)] 1]
  read_spef $::env(ACCOUNT_SPEF)
  sta::set_path_divider /
} else {
  read_sdc $::env(ACCOUNT_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# activity: sign-off's annotation, or a bench run's SAIF
if {[string match *.saif $::env(ACCOUNT_ACTIVITY)]} {
  read_saif -scope $::env(ACCOUNT_SCOPE) $::env(ACCOUNT_ACTIVITY)
} else {
  namespace eval ::so {}
  source $::env(ACCOUNT_ACTIVITY)
}
report_activity_annotation

set scene [sta::cmd_scene]
set out $::env(ACCOUNT_OUT)
set instances [open $out/instances.tsv w]
set pins [open $out/pins.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "instance\tpin\tdirection\tclock\tnet\tdensity"
set registers {}
set still {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  puts $instances [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
  set liberty [$inst liberty_cell]
  if {$liberty eq "NULL"} continue
  set clocked 0
  set held {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set clock [get_property $pin is_clock]
    set activity [get_property $pin activity]
    if {$clock} { set clocked 1 } else { lappend held $pin [lindex $activity 1] }
    puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] $clock \
      [string map {\\ {}} [get_full_name $net]] [lindex $activity 0]] \t]
  }
  if {$clocked} {
    lappend registers $inst
    lappend still {*}$held
  }
}
close $instances
close $pins

set nets [open $out/nets.tsv w]
puts $nets "net\ttotal_f\tpin_f\twire_f"
foreach net [get_nets -quiet *] {
  puts $nets [join [list [string map {\\ {}} [get_full_name $net]] \
    [sta::Net_capacitance $net $scene max] [sta::Net_pin_capacitance $net $scene max] \
    [sta::Net_wire_capacitance $net $scene max]] \t]
}
close $nets

# Clock-pin power of the flops and gates: the same cells again with every pin
# but the clock held still, so only the clock pin's internal power is left.
# Every pin is set before any power is asked for, because each change drops
# the propagated activity of the whole design.
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}
set clocked [open $out/clock_pins.tsv w]
puts $clocked "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $registers {
  puts $clocked [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst $scene]] \t]
}
close $clocked
puts "ACCOUNT DONE [llength $registers] clocked cells"
