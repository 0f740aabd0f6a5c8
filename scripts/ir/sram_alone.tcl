set out $::env(IR_BANKS_OUT)
set supply $::env(IR_SUPPLY_V)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts stderr "FAIL $message"
  exit 1
}

foreach file [concat $::env(IR_LIBS) $::env(IR_LEFS) $::env(IR_DEF) $::env(IR_POWER)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

# SRAM loads of every case
# Each table lists instance, cell, then figures ending in watts, under a header.
# A macro that draws in more than one case must draw the same in each.
set loads [dict create]
foreach table $::env(IR_POWER) {
  set input [open $table]
  gets $input
  while {[gets $input line] >= 0} {
    set fields [split $line "\t"]
    set watts [lindex $fields end]
    if {[llength $fields] < 3 || ![string is double -strict $watts]} {
      fail "$table: line not understood: $line"
    }
    set name [lindex $fields 0]
    if {$watts <= 0} {
      continue
    }
    if {[dict exists $loads $name] && [dict get $loads $name] != $watts} {
      fail "$table: $name draws [dict get $loads $name] W in one case and $watts W in another"
    }
    dict set loads $name $watts
  }
  close $input
}
if {[dict size $loads] == 0} {
  fail "no SRAM draws power in $::env(IR_POWER)"
}

# supply network and cells
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
source $platform/setRC.tcl
source $::env(IR_LAYER_RC)

# every instance idle
# An instance without a power figure would draw what the timer estimates for it,
# so each one is set to zero before any SRAM is loaded.
set found [dict create]
foreach inst [$block getInsts] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $loads $name]} {
    dict set found $name [$inst getName]
  }
}
foreach name [dict keys $loads] {
  if {![dict exists $found $name]} {
    fail "$name is not in $::env(IR_DEF)"
  }
}

# each SRAM alone
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set table [open $out/alone.tsv w]
puts $table "instance\twatts\tnet\tvoltages"
dict for {name watts} $loads {
  set inst [dict get $found $name]
  set_pdnsim_inst_power -inst $inst -power $watts
  foreach net {VDD VSS} {
    set voltages [string map {. _ / _} $name]_$net.csv
    analyze_power_grid -net $net -voltage_file $out/$voltages
    puts $table "$name\t$watts\t$net\t$voltages"
  }
  set_pdnsim_inst_power -inst $inst -power 0.0
}
close $table
puts "solved [dict size $loads] SRAMs alone"
