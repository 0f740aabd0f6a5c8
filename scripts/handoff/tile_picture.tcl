foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# M6 alone over the placed cells, so that the reserved bands show as the
# empty strips between the straps and wires, with the tile's blockages drawn
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
gui::fit
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" visible [expr {[$layer getName] eq "M6"}]
  }
}
gui::set_display_controls "Blockages/Routing" visible true
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
exit
