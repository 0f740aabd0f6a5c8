add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# reserved M6 bands
# Four horizontal bands keep at least a third of the M6 tracks over the tile for
# the top's buses, one track more than a twelfth of them each. They are routing
# blockages here and free in the abstract. The middle of the tile, where the
# entry array and the densest clock buffers switch together, lies between bands
# and gets the densest straps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_height [expr {double([$core dy]) / $units}]
set m6 [[[ord::get_db] getTech] findLayer M6]
set track_pitch [expr {double([$m6 getPitchY]) / $units}]
set track_count [expr {int(double([$die dy]) / $units / $track_pitch)}]
set band_height [expr {(int(ceil($track_count / 12.0)) + 1) * $track_pitch}]
set bands {}
foreach center {0.125 0.375 0.625 0.875} {
  set bottom [expr {$center * $core_height - $band_height / 2}]
  lappend bands [list $bottom [expr {$bottom + $band_height}]]
  odb::dbObstruction_create $block $m6 [$die xMin] \
    [expr {[$core yMin] + round($bottom * $units)}] [$die xMax] \
    [expr {[$core yMin] + round(($bottom + $band_height) * $units)}]
}

define_pdn_grid -name tile -voltage_domains CORE -pins M6

# rails and vertical straps
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# horizontal straps between the bands
# A strap pair spans 0.672 um. Pairs stand at 2.7 um in the middle zone and at
# 5.4 um in the others, 0.2 um clear of each band.
set strap_width 0.288
set pair_span [expr {2 * $strap_width + 0.096}]
set zone_bottom 0.0
foreach band [concat $bands [list [list $core_height $core_height]]] {
  set zone_top [lindex $band 0]
  set middle [expr {$zone_bottom < 0.5 * $core_height && $zone_top > 0.5 * $core_height}]
  set pitch [expr {$middle ? 2.7 : 5.4}]
  set room [expr {$zone_top - $zone_bottom - 0.4 - $pair_span}]
  if {$room >= 0} {
    set count [expr {int(floor($room / $pitch)) + 1}]
    set offset [expr {$zone_bottom + 0.2 + ($room - ($count - 1) * $pitch) / 2}]
    add_pdn_stripe -grid tile -layer M6 -width $strap_width -spacing 0.096 \
      -pitch $pitch -offset [format %.3f $offset] -number_of_straps $count
  }
  set zone_bottom [lindex $band 1]
}

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
