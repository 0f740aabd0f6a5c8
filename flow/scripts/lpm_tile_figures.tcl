set corner $::env(FIGURES_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_db $::env(FIGURES_ODB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(FIGURES_REPORT)].spef
write_spef $spef
read_spef $spef

set out [open $::env(FIGURES_REPORT) w]
proc figure {name value} {
  puts $::out "$::corner.$name $value"
}

# slack
# The functional constraints leave scan_en free here, as in the layout flow,
# so shift paths are timed at the functional period too.
figure setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
figure setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
figure hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
figure hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
figure slew_violations [sta::max_slew_violation_count]
figure capacitance_violations [sta::max_capacitance_violation_count]

# clock arrival at the registers
# Each register's arrival is taken midway between its early and late latency,
# as the port budgets take it. Clock gates are no registers of the tree.
set arrivals {}
set clock_slew 0.0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set arrivals [get_full_name $cell] [expr {($early + $late) / 2}]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set clock_slew [expr {max($clock_slew, $slew)}]
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
figure registers [llength $values]
figure insertion_mean_ps [format %.1f $mean]
figure insertion_min_ps [format %.1f $earliest]
figure insertion_max_ps [format %.1f $latest]
figure clock_skew_ps [format %.1f [expr {$latest - $earliest}]]
figure clock_slew_max_ps [format %.1f $clock_slew]

# registers at the ports
# Scan ports are left out, because scan_en reaches every register.
set scan_inputs [get_ports {scan_en scan_in*}]
set data_inputs [delete_from_list [all_inputs -no_clocks] $scan_inputs]
set data_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $data_outputs -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set port_offset 0.0
set port_count 0
foreach name [lsort -unique $port_registers] {
  if {[dict exists $arrivals $name]} {
    incr port_count
    set port_offset [expr {max($port_offset, abs([dict get $arrivals $name] - $mean))}]
  }
}
figure port_registers $port_count
figure port_register_offset_max_ps [format %.1f $port_offset]

# cells, taps and threshold voltages
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  switch [$master getType] {
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
    CORE_SPACER {
    }
    default {
      if {[string match DECAP* [$master getName]]} {
        continue
      }
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
figure slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
close $out
