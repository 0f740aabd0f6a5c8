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

# tile columns
# The channels hold no rows, and the top's wires cross the tile rows on M7 and
# in the tiles' M6 bands, so the channels are the least the placement grid
# gives. The width that the bump pitch leaves over goes to the die's sides.
set least_channel 2.16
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

# spine between the rows
set ::spine_bottom [expr {$::core_bottom + $::tile_height}]
set ::spine_top [expr {$::core_top - $::tile_height}]
set tallest_sram 0.0
foreach name {fakeram_256x64 fakeregfile_128x64} {
  set master [[ord::get_db] findMaster $name]
  set tallest_sram [expr {max($tallest_sram, double([$master getHeight]) / $::units)}]
}
if {$::spine_top - $::spine_bottom < $tallest_sram + 4.0} {
  utl::error FLW 953 [format "the spine of %.3f um does not hold the next-hop SRAMs" \
    [expr {$::spine_top - $::spine_bottom}]]
}

utl::info FLW 955 [format "tile %.3f x %.3f um, channel %.3f um, spine %.3f um" $::tile_width \
  $::tile_height $::channel [expr {$::spine_top - $::spine_bottom}]]
