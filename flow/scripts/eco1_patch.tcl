set eco_script [file normalize [info script]]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
set platform $::env(FLOW_HOME)/platforms/asap7

# routed top of the frozen release, slow and fast corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]

# The ECO is judged on OpenROAD's extraction of its DEF, as sign-off is.
proc extract_routed {spef} {
  write_def $spef.def
  set env_before [array get ::env]
  set ::env(EXTRACT_DEF) $spef.def
  set ::env(EXTRACT_LEFS) $::env(ECO_LEFS)
  set ::env(EXTRACT_SPEF) $spef
  set status [catch {exec openroad -no_init -no_splash -threads $::env(ECO_EXTRACT_THREADS) -exit \
    [file join [file dirname $::eco_script] extract.tcl] > [file rootname $spef]_extract.log 2>@1} message]
  array unset ::env EXTRACT_*
  array set ::env $env_before
  if {$status} {
    utl::error FLW 960 "extraction of $spef.def failed: $message"
  }
  file delete $spef.def
  read_spef $spef
}

proc timing_figures {label} {
  set figures [dict create \
    setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
    hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  utl::info FLW 961 "$label [join $figures]"
  return $figures
}

# worst slack of the counter loop in each bank, at the slow corner
proc loop_slack {label} {
  set out [open $::report_dir/loop_$label.rpt w]
  foreach bank {0 1} {
    set ends {}
    foreach inst [dict get $::counter_flops $bank history1_count] {
      lappend ends [sta::find_pin "[$inst getName]/D"]
    }
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $ends -group_path_count 1] 0]
    puts $out "bank $bank setup_slack_ps [format %.1f [expr {[$path slack] * 1e12}]]"
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $ends -group_path_count 1] 0]
    puts $out "bank $bank hold_slack_ps [format %.1f [expr {[$path slack] * 1e12}]]"
  }
  close $out
  foreach bank {0 1} {
    set ends {}
    foreach inst [dict get $::counter_flops $bank history1_count] {
      lappend ends [sta::find_pin "[$inst getName]/D"]
    }
    report_checks -path_delay max -corner slow -to $ends -digits 1 -fields {cap slew} >> $::report_dir/loop_$label.rpt
  }
}

# the counter loop's registers, found by name
# Each must match exactly the expected number of flops, so that a netlist
# that changed under the patch stops it.
proc find_flops {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc bit_of {inst} {
  regexp {count\\\[([0-9]+)\\\]} [$inst getName] -> bit
  return $bit
}

set counter_flops [dict create]
foreach bank {0 1} {
  set prefix "^u_counters\\.g_bank\\\\\\\[$bank\\\\\\\]\\."
  foreach register {read_count history1_count history2_count history3_count} {
    set flops [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} \
      [find_flops "${prefix}${register}\\\\\\\[\[0-9\]+\\\\\\\]\\\$_DFF_P_\$"]]
    if {[llength $flops] != 32} {
      utl::error FLW 962 "bank $bank $register: [llength $flops] flops found, 32 expected"
    }
    dict set counter_flops $bank $register $flops
  }
  foreach register {forward1 forward2 forward3 stage2_access} {
    set flops [find_flops "${prefix}${register}\\\$_SDFF_PP0_\$"]
    if {[llength $flops] != 1} {
      utl::error FLW 963 "bank $bank $register: [llength $flops] flops found, 1 expected"
    }
    dict set counter_flops $bank $register [lindex $flops 0]
  }
}

# figures of the start
extract_routed $report_dir/start.spef
set before [timing_figures before]
loop_slack before

# netlist edits
# Each source of the count gets an all-ones detect on its inverted outputs,
# the forwarding selects pick one, and an OR at each count register's D pin
# holds the count at all ones on an increment. A register access leaves the
# OR open, so a write still sets any value.
remove_fillers
set start_insts [$block getInsts]
global_route -start_incremental

set added {}
set touched {}
proc new_cell {name master_name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 964 "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# Verilog keeps instances and nets in one name space, so new nets end in _n.
proc new_net {name} {
  return [odb::dbNet_create $::block ${name}_n]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# an all-ones detect on 32 inverted outputs: eight OR4, two OR4 and a NOR2
proc all_ones {name flops} {
  set groups {}
  for {set group 0} {$group < 8} {incr group} {
    set members [lrange $flops [expr {4 * $group}] [expr {4 * $group + 3}]]
    set cell [new_cell ${name}_or$group OR4x1_ASAP7_75t_R {*}[centre $members]]
    foreach member $members pin {A B C D} {
      join_pin $cell $pin [pin_net $member QN]
    }
    set net [new_net ${name}_or$group]
    join_pin $cell Y $net
    lappend groups [list $cell $net]
  }
  set halves {}
  for {set half 0} {$half < 2} {incr half} {
    set members [lrange $groups [expr {4 * $half}] [expr {4 * $half + 3}]]
    set cell [new_cell ${name}_half$half OR4x1_ASAP7_75t_R {*}[centre [lmap member $members {lindex $member 0}]]]
    foreach member $members pin {A B C D} {
      join_pin $cell $pin [lindex $member 1]
    }
    set net [new_net ${name}_half$half]
    join_pin $cell Y $net
    lappend halves [list $cell $net]
  }
  set cell [new_cell ${name}_nor NOR2x1_ASAP7_75t_R {*}[centre [lmap member $halves {lindex $member 0}]]]
  join_pin $cell A [lindex $halves 0 1]
  join_pin $cell B [lindex $halves 1 1]
  set net [new_net $name]
  join_pin $cell Y $net
  return [list $cell $net]
}

foreach bank {0 1} {
  set name eco1_bank${bank}
  set full {}
  foreach register {read_count history1_count history2_count history3_count} {
    dict set full $register [all_ones ${name}_${register}_full [dict get $counter_flops $bank $register]]
  }

  # youngest forwarding source first, as the count's own select
  set select [dict get $counter_flops $bank forward1]
  set below [dict get $full read_count]
  foreach {forward register} {forward3 history3_count forward2 history2_count forward1 history1_count} {
    set flop [dict get $counter_flops $bank $forward]
    set source [dict get $full $register]
    set location [centre [list $flop [lindex $source 0] [lindex $below 0]]]
    set inverter [new_cell ${name}_${forward}_inv INVx1_ASAP7_75t_R {*}$location]
    set forward_net [new_net ${name}_${forward}]
    join_pin $inverter A [pin_net $flop QN]
    join_pin $inverter Y $forward_net
    set cell [new_cell ${name}_${forward}_select AO22x1_ASAP7_75t_R {*}$location]
    join_pin $cell A1 $forward_net
    join_pin $cell A2 [lindex $source 1]
    join_pin $cell B1 [pin_net $flop QN]
    join_pin $cell B2 [lindex $below 1]
    set net [new_net ${name}_${forward}_full]
    join_pin $cell Y $net
    set below [list $cell $net]
  }

  # saturation on increments only
  set access [dict get $counter_flops $bank stage2_access]
  set saturate [new_cell ${name}_saturate AND2x2_ASAP7_75t_R {*}[centre [list $access [lindex $below 0]]]]
  join_pin $saturate A [lindex $below 1]
  join_pin $saturate B [pin_net $access QN]
  set saturate_net [new_net ${name}_saturate]
  join_pin $saturate Y $saturate_net

  # four buffers, each to eight count registers near one another
  set registers [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] + [lindex [$a getLocation] 1] - [lindex [$b getLocation] 0] - [lindex [$b getLocation] 1]}
  }}} [dict get $counter_flops $bank history1_count]]
  for {set group 0} {$group < 4} {incr group} {
    set members [lrange $registers [expr {8 * $group}] [expr {8 * $group + 7}]]
    set buffer [new_cell ${name}_saturate_buf$group BUFx4_ASAP7_75t_R {*}[centre $members]]
    join_pin $buffer A $saturate_net
    set buffer_net [new_net ${name}_saturate_buf$group]
    join_pin $buffer Y $buffer_net
    foreach register $members {
      set bit [bit_of $register]
      set d_pin [$register findITerm D]
      set count_net [$d_pin getNet]
      $d_pin disconnect
      if {[lsearch -exact $::touched $count_net] < 0} {
        lappend ::touched $count_net
      }
      set cell [new_cell ${name}_count$bit OR2x2_ASAP7_75t_L {*}[centre [list $register]]]
      join_pin $cell A $count_net
      join_pin $cell B $buffer_net
      set net [new_net ${name}_count$bit]
      join_pin $cell Y $net
      $d_pin connect $net
    }
  }
}
global_connect

# placement of the new cells alone
set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net that gained or lost a pin are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1

set created [llength [lsearch -all -glob [lmap net $touched {$net getName}] eco1_*]]
set out [open $report_dir/eco1_size.rpt w]
puts $out "cells_added [llength $added]"
puts $out "cells_removed 0"
puts $out "nets_added $created"
puts $out "nets_changed [expr {[llength $touched] - $created}]"
close $out

write_db $::env(ECO_OUTPUT)
write_def $::env(ECO_DEF_OUTPUT)
write_sdc -no_timestamp $::env(ECO_SDC_OUTPUT)
extract_routed $report_dir/eco1.spef
file copy -force $report_dir/eco1.spef $report_dir/eco_final.spef
set after [timing_figures after]
loop_slack after

set out [open $report_dir/eco_summary.rpt w]
puts $out "figure before after"
dict for {name value} $before {
  puts $out "$name $value [dict get $after $name]"
}
close $out
