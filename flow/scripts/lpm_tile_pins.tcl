# Every port sits on the south edge, which faces the spine. Key, update and
# read-back bits of nibble s stand under compare column s, stage 1 at the west,
# and the hit result under the priority encoder at the east end.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::pin_core_left [expr {double([$core xMin]) / $units}]
set ::pin_column_width [expr {double([$core dx]) / $units / 8}]

proc column_span {first last} {
  set begin [expr {$::pin_core_left + ($first - 1) * $::pin_column_width + 0.5}]
  set end [expr {$::pin_core_left + $last * $::pin_column_width - 0.5}]
  return [format "bottom:%.3f-%.3f" $begin $end]
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# nibble columns
for {set stage 1} {$stage <= 8} {incr stage} {
  set high [expr {35 - 4 * $stage}]
  set low [expr {32 - 4 * $stage}]
  set pins [concat [bus_bits key_value $high $low] [bus_bits upd_data $high $low] [bus_bits rbk_data $high $low]]
  set_io_pin_constraint -region [column_span $stage $stage] -pin_names $pins
}

# control
set_io_pin_constraint -region [column_span 1 1] -pin_names {key_valid rst_n scan_en scan_in[0] scan_in[1]}
set_io_pin_constraint -region [column_span 4 5] -pin_names [concat clk upd_write [bus_bits upd_entry 5 0] [bus_bits upd_field 1 0]]
# each scan output stands where its chain ends
set_io_pin_constraint -region [column_span 4 4] -pin_names {scan_out[0]}
set_io_pin_constraint -region [column_span 8 8] -pin_names [concat hit_valid hit_found [bus_bits hit_index 5 0] {scan_out[1]}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

set stray 0
set die_bottom [[$block getDieArea] yMin]
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] > $die_bottom} {
      incr stray
    }
  }
}
if {$stray > 0} {
  utl::error FLW 921 "$stray pins off the south edge"
}
