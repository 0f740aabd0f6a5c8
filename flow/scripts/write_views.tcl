set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed tile, extracted beforehand
file copy -force $::env(VIEW_SPEF) $view_dir/lpm_tile_$corner.spef
read_spef $view_dir/lpm_tile_$corner.spef

write_timing_model -library_name lpm_tile_$corner -cell_name lpm_tile $view_dir/lpm_tile_$corner.lib

if {!$::env(VIEW_LEF)} {
  exit 0
}

# abstract with the reserved M6 bands open
# Every used layer is closed over the tile, then M6 is closed only between the
# bands, which are the M6 routing blockages of the tile.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
if {[llength $bands] == 0} {
  utl::error FLW 941 "no M6 bands in the tile"
}
set bands [lsort -integer -index 0 $bands]

set closed {}
set bottom [$die yMin]
foreach band [concat $bands [list [list [$die yMax] [$die yMax]]]] {
  if {[lindex $band 0] > $bottom} {
    lappend closed [format "      RECT %.3f %.3f %.3f %.3f ;" \
      [expr {double([$die xMin]) / $units}] [expr {double($bottom) / $units}] \
      [expr {double([$die xMax]) / $units}] [expr {double([lindex $band 0]) / $units}]]
  }
  set bottom [lindex $band 1]
}

set full_lef $view_dir/lpm_tile_closed.lef
write_abstract_lef -bloat_occupied_layers $full_lef
set input [open $full_lef]
set lines [split [read $input] "\n"]
close $input

set output [open $view_dir/lpm_tile.lef w]
set in_obstructions 0
set skipping 0
foreach line $lines {
  set word [lindex $line 0]
  if {$word eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $word eq "END"} {
    puts $output "    LAYER M6 ;"
    foreach rect $closed {
      puts $output $rect
    }
    set in_obstructions 0
    set skipping 0
  } elseif {$in_obstructions && $word eq "LAYER"} {
    set skipping [expr {[lindex $line 1] eq "M6"}]
    if {$skipping} {
      continue
    }
  }
  if {$skipping && $in_obstructions} {
    continue
  }
  puts $output $line
}
close $output
file delete $full_lef
