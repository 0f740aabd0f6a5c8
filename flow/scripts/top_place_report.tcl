source [file join [file dirname [info script]] lpm_tile_place_report.tcl]

# floorplan of the top
set out [open $report_dir/place_floorplan.rpt w]
set die [$block getDieArea]
puts $out [format "die_um %.3f %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "macro %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
      [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
  }
}
foreach name {VDD VSS} {
  puts $out "supply_pins $name [llength [[$block findBTerm $name] getBPins]]"
}

# standard cells apart from the macros, and their share of the spine's rows
set standard_cells 0
set standard_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    incr standard_cells
    set standard_area [expr {$standard_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $units / $units}]
}
puts $out [format "standard_cells %d area_um2 %.1f" $standard_cells $standard_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "row_area_um2 %.1f standard_cell_share_pct %.1f" $row_area \
  [expr {100.0 * ($standard_area + $tap_area) / $row_area}]]

# scan chains of the top, walked from their inputs
foreach chain {16 17} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length < 10000} {
    set next "NULL"
    set buffered "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        incr length
        set last [$inst getName]
        set next [[$inst findITerm QN] getNet]
      } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        set buffered [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      set next $buffered
    }
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_out\[$chain\]"} {
        set ended 1
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  puts $out "scan_chain $chain flops $length reaches_output $ended last $last"
}
close $out

# timing as in the functional mode
# Sign-off holds scan_en at 0 in this mode, while the flow leaves it free for
# the repair of the shift paths.
set_case_analysis 0 [get_ports scan_en]
report_wns > $report_dir/place_func_wns.rpt
report_tns > $report_dir/place_func_tns.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_func_paths.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -format end > $report_dir/place_func_endpoints.rpt
unset_case_analysis [get_ports scan_en]
