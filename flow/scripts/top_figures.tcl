set corner $::env(FIGURES_CORNER)
set mode $::env(FIGURES_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_db $::env(FIGURES_ODB)
source [file join [file dirname [info script]] top_clock_report.tcl]

# constraints of the mode, as sign-off reads them
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::env(SCAN_EN) 0
  read_sdc $::env(TOP_SDC)
} else {
  read_sdc [regsub {_func\.sdc$} $::env(TOP_SDC) _shift.sdc]
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics: placement estimates, or the routed wires extracted once a corner
set spef $::env(FIGURES_SPEF)
if {$spef eq ""} {
  estimate_parasitics -placement
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

set out [open $::env(FIGURES_REPORT) w]
proc figure {name value} {
  puts $::out "$::mode.$::corner.$name $value"
}

# slack
figure setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
figure setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
figure hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
figure hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
figure slew_violations [sta::max_slew_violation_count]
figure capacitance_violations [sta::max_capacitance_violation_count]
set report [file rootname $::env(FIGURES_REPORT)]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > ${report}_hold.rpt

if {$mode ne "func"} {
  close $out
  exit
}

# clock arrival at the top's registers, the SRAMs and the tiles
clock_report $corner $::env(FIGURES_TILE_LIB) $out

# cells and threshold voltages
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
figure cells $cells
figure hold_buffers $hold_buffers
figure slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]

# share of the spine's rows taken by cells and taps, fill left out
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $units / $units}]
}
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
figure cell_area_um2 [format %.1f $cell_area]
figure spine_row_area_um2 [format %.1f $row_area]
figure spine_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]

# channels between the tiles of each row, and between the rows and the spine's SRAMs
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] eq "lpm_tile"} {
    lappend tiles $entry
  } else {
    lappend srams $entry
  }
}
set widest 0
set narrowest ""
foreach a $tiles {
  foreach b $tiles {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    if {$ay1 == $by1 && $bx1 > $ax2} {
      set gap [expr {$bx1 - $ax2}]
      set nearer 1
      foreach c $tiles {
        if {[lindex $c 1] == $ay1 && [lindex $c 0] > $ax2 && [lindex $c 0] < $bx1} {
          set nearer 0
        }
      }
      if {$nearer} {
        set widest [expr {max($widest, $gap)}]
        set narrowest [expr {$narrowest eq "" ? $gap : min($narrowest, $gap)}]
      }
    }
  }
}
figure tile_channel_max_um [format %.3f [expr {double($widest) / $units}]]
figure tile_channel_min_um [format %.3f [expr {double($narrowest) / $units}]]
set spine_gap ""
foreach sram $srams {
  lassign $sram sx1 sy1 sx2 sy2
  foreach tile $tiles {
    lassign $tile tx1 ty1 tx2 ty2
    if {$tx2 <= $sx1 || $tx1 >= $sx2} {
      continue
    }
    set gap [expr {$ty1 >= $sy2 ? $ty1 - $sy2 : $sy1 - $ty2}]
    set spine_gap [expr {$spine_gap eq "" ? $gap : min($spine_gap, $gap)}]
  }
}
figure sram_tile_gap_min_um [format %.3f [expr {double($spine_gap) / $units}]]
close $out
