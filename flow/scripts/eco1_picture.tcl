foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# the area of the ECO's cells, with a margin, and those cells highlighted
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
set count 0
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
  incr count
}
if {$count == 0} {
  puts stderr "FAIL no eco1_ cells in $::env(STAGE_DEF)"
  exit 1
}
set margin [expr {5 * $units}]
set area [list [expr {double($x_min - $margin) / $units}] [expr {double($y_min - $margin) / $units}] \
  [expr {double($x_max + $margin) / $units}] [expr {double($y_max + $margin) / $units}]]
puts "eco1 cells $count area $area"

# Wires are hidden, so that the new cells stand out among the frozen ones.
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name eco1_* -highlight 0
save_image -area $area -width 1600 $::env(IMAGE)
exit
