set report_dir $::env(TILE_REPORTS)
file mkdir $report_dir
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# timing at the slow corner
report_wns > $report_dir/place_wns.rpt
report_tns > $report_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end > $report_dir/place_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end > $report_dir/place_hold.rpt

# cells by kind
array set count {flops 0 clock_gates 0 buffers 0 inverters 0 taps 0 logic 0 slvt 0}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr count(taps)
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr count(slvt)
  }
  if {[string match ICG* $name]} {
    incr count(clock_gates)
  } elseif {[$master isSequential]} {
    incr count(flops)
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    incr count(buffers)
  } elseif {[string match INV* $name]} {
    incr count(inverters)
  } else {
    incr count(logic)
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cells [expr {$count(flops) + $count(clock_gates) + $count(buffers) + $count(inverters) + $count(logic)}]
set out [open $report_dir/place_cells.rpt w]
puts $out "cells $cells"
foreach kind {logic inverters buffers flops clock_gates taps} {
  puts $out "$kind $count($kind)"
}
puts $out [format "slvt_pct %.2f" [expr {100.0 * $count(slvt) / $cells}]]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
close $out

# checks for continuous integration
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
  > $report_dir/place_check_setup.rpt

set unconnected_supply {}
set illegal_macros {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal_macros [$inst getName]
    }
  }
}
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt}]} {
    incr grid_faults
  }
}
set placement_faults 0
if {[catch {check_placement -verbose -report_file_name $report_dir/place_legality.rpt}]} {
  set placement_faults 1
}

set out [open $report_dir/place_checks.rpt w]
puts $out "unconnected_supply_pins [llength $unconnected_supply] [lrange $unconnected_supply 0 9]"
puts $out "illegal_macros [llength $illegal_macros] [lrange $illegal_macros 0 9]"
puts $out "power_grid_faults $grid_faults"
puts $out "placement_faults $placement_faults"
close $out
