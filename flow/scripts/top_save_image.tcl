foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# The whole die at 4 pixels a micron, with the grid hidden so that the cells
# and macros show. save_image needs the area given here.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width [expr {round(4 * [lindex $area 2])}] $::env(IMAGE)
exit
