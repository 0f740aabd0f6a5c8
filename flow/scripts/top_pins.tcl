source [file join [file dirname [info script]] top_geometry.tcl]

proc bus_bits {name high low} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc column_span {column first last} {
  set left [lindex $::column_x $column]
  set begin [expr {$left + $first * $::tile_width + 1.0}]
  set end [expr {$left + $last * $::tile_width - 1.0}]
  return [format "bottom:%.3f-%.3f" $begin $end]
}

# west and east edges, along the spine
set spine_edge [format "%.3f-%.3f" [expr {$::spine_bottom + 1.0}] [expr {$::spine_top - 1.0}]]
set_io_pin_constraint -region left:$spine_edge -pin_names [concat clk rst_n key_valid \
  [bus_bits key_tag 11 0] [bus_bits key_addr 31 0]]
set_io_pin_constraint -region right:$spine_edge -pin_names [concat res_valid res_hit \
  [bus_bits res_tag 11 0] [bus_bits res_index 8 0] [bus_bits res_nexthop 55 0]]

# south edge
# The register port and the top's own chains sit under the middle of column 2,
# where their logic is. Each tile's chain ports sit under its column: inputs
# below the first compare stage, outputs below the priority encoder.
set_io_pin_constraint -region [column_span 2 0.2 0.8] -pin_names [concat reg_clk reg_rst_n \
  rp_req rp_we rp_ack [bus_bits rp_addr 15 0] [bus_bits rp_wdata 31 0] [bus_bits rp_rdata 31 0] \
  scan_en scan_in[16] scan_in[17] scan_out[16] scan_out[17]]
for {set tile 0} {$tile < 8} {incr tile} {
  set column [expr {$tile % 4}]
  set_io_pin_constraint -region [column_span $column 0.0 0.25] \
    -pin_names [list "scan_in\[[expr {2 * $tile}]\]" "scan_in\[[expr {2 * $tile + 1}]\]"]
  set_io_pin_constraint -region [column_span $column 0.75 1.0] \
    -pin_names [list "scan_out\[[expr {2 * $tile}]\]" "scan_out\[[expr {2 * $tile + 1}]\]"]
}

# The south pins are on M7, since the lower tiles close M1 to M6 under them.
place_pins -hor_layers M4 -ver_layers M7 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

set misplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$port getName]
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $::units}]
    set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $::units}]
    if {[regexp {^(key_|clk$|rst_n$)} $name]} {
      set good [expr {$x < 0.5 && $y > $::spine_bottom && $y < $::spine_top}]
    } elseif {[regexp {^res_} $name]} {
      set good [expr {$x > $::die_width - 0.5 && $y > $::spine_bottom && $y < $::spine_top}]
    } else {
      set good [expr {$y < 0.5}]
    }
    if {!$good} {
      lappend misplaced $name
    }
  }
}
if {[llength $misplaced] > 0} {
  utl::error FLW 954 "pins off their edge: [lrange $misplaced 0 9]"
}
