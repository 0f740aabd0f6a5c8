# Sizes come from the die and the tile's abstract, so that a new tile outline
# moves the columns, the spine and everything placed against them.
set block [ord::get_db_block]
set ::units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die dx]) / $::units}]
set ::die_height [expr {double([$die dy]) / $::units}]
set core [$block getCoreArea]
set ::core_left [expr {double([$core xMin]) / $::units}]
set ::core_right [expr {double([$core xMax]) / $::units}]
set ::core_bottom [expr {double([$core yMin]) / $::units}]
set ::core_top [expr {double([$core yMax]) / $::units}]

set tile [[ord::get_db] findMaster lpm_tile]
if {$tile eq "NULL"} {
  utl::error FLW 951 "no lpm_tile master; the tile abstract is missing"
}
set ::tile_width [expr {double([$tile getWidth]) / $::units}]
set ::tile_height [expr {double([$tile getHeight]) / $::units}]

# placement grid
# 0.432 um is a common multiple of the site width and the M4 and M5 track
# pitches, and 2.16 um also of the row height, so macro pins land on tracks.
set ::macro_grid 0.432
set ::macro_grid_y 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# the tile's pin field along its spine edge
proc pin_field {master} {
  set left ""
  set right ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [string match scan_* [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    if {$left eq "" || [$box xMin] < $left} {
      set left [$box xMin]
    }
    if {$right eq "" || [$box xMax] > $right} {
      set right [$box xMax]
    }
  }
  return [list [expr {double($left) / $::units}] [expr {double($right) / $::units}]]
}
lassign [pin_field $tile] ::field_left ::field_right

# tile columns
# The channels hold no rows, and the top's wires cross the tile rows on M7 and
# in the tiles' M6 bands, so the channels are the least the placement grid
# gives. A next-hop bank stands between two tiles' pin fields, around a
# channel, so the channel is widened where the tiles' pin-free ends leave it
# too little room. The width that the bump pitch leaves over goes to the die's
# sides.
set least_channel 2.16
set bank [[ord::get_db] findMaster fakeram_256x64]
set bank_room [expr {double([$bank getWidth]) / $::units + 2 * $::env(MACRO_ROWS_HALO_X)}]
set least_channel [expr {max($least_channel, $bank_room - ($::tile_width - $::field_right) - $::field_left)}]
set ::column_pitch [expr {ceil(($::tile_width + $least_channel) / $::macro_grid) * $::macro_grid}]
set ::channel [expr {$::column_pitch - $::tile_width}]
set row_width [expr {4 * $::column_pitch - $::channel}]
if {$row_width > $::core_right - $::core_left} {
  utl::error FLW 952 [format "four tiles need %.3f um, the core is %.3f um wide" $row_width \
    [expr {$::core_right - $::core_left}]]
}
set first_column [snap [expr {$::core_left + ($::core_right - $::core_left - $row_width) / 2}] $::macro_grid]
set ::column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend ::column_x [expr {$first_column + $column * $::column_pitch}]
}

# tile rows and the spine between them
# By default the rows stand against the core's north and south edges. With
# TILE_ROWS set to lattice they stand against the bump lattice: the lower row's
# north edge on the row of bump centres below the spine, and the upper row
# mirrored about the die's middle. A tile shorter than two bump pitches then
# holds a whole bump square of one rail at its outer edge and the same part of
# a square of the other rail at its spine edge, in both rows.
set tallest_sram 0.0
foreach name {fakeram_256x64 fakeregfile_128x64} {
  set master [[ord::get_db] findMaster $name]
  set tallest_sram [expr {max($tallest_sram, double([$master getHeight]) / $::units)}]
}
set least_spine [expr {$tallest_sram + 4.0}]
set ::lower_row_y $::core_bottom
set ::upper_row_y [expr {$::core_top - $::tile_height}]
if {[info exists ::env(TILE_ROWS)] && $::env(TILE_ROWS) eq "lattice"} {
  set bump_pitch 50.0
  set spine_low [expr {0.5 * ($::die_height - $least_spine)}]
  set north [expr {$bump_pitch * (floor(($spine_low - 0.5 * $bump_pitch) / $bump_pitch) + 0.5)}]
  set ::lower_row_y [expr {$north - $::tile_height}]
  set ::upper_row_y [expr {$::die_height - $north}]
  if {$::lower_row_y < $::core_bottom || $::upper_row_y + $::tile_height > $::core_top} {
    utl::error FLW 956 [format "tile rows at %.3f and %.3f um leave the core" $::lower_row_y $::upper_row_y]
  }
} elseif {[info exists ::env(TILE_ROWS)] && $::env(TILE_ROWS) ne "edges"} {
  utl::error FLW 957 "TILE_ROWS is $::env(TILE_ROWS), not edges or lattice"
}
set ::spine_bottom [expr {$::lower_row_y + $::tile_height}]
set ::spine_top $::upper_row_y
if {$::spine_top - $::spine_bottom < $least_spine} {
  utl::error FLW 953 [format "the spine of %.3f um does not hold the next-hop SRAMs" \
    [expr {$::spine_top - $::spine_bottom}]]
}

utl::info FLW 955 [format "tile %.3f x %.3f um, channel %.3f um, rows at %.3f and %.3f um, spine %.3f um" \
  $::tile_width $::tile_height $::channel $::lower_row_y $::upper_row_y [expr {$::spine_top - $::spine_bottom}]]
