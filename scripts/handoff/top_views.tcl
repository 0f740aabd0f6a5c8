set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
foreach file [list $::env(VIEW_ODB) $::env(VIEW_SPEF) $::env(VIEW_SDC) {*}$::env(VIEW_LIBS)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts stderr "FAIL missing input $file"
    exit 1
  }
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# functional constraints, without the driving cells
# A driving cell on the clock port would be counted into every arc of the view.
set ::clock_tree_built 1
set ::env(SCAN_EN) 0
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name castlebar_lpm_$corner -cell_name castlebar_lpm $view_dir/castlebar_lpm_$corner.lib

if {!$::env(VIEW_LEF)} {
  exit 0
}

# closed abstract and the shapes that open M6 and M7 over the tiles
write_abstract_lef -bloat_occupied_layers $view_dir/castlebar_lpm_closed.lef

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set open_layers {M6 M7}
set out [open $view_dir/castlebar_lpm_shapes.txt w]

proc put_box {out kind owner layer box} {
  puts $out "$kind $owner $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "units [$block getDefUnits]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
puts $out "routing $routing"
foreach name $open_layers {
  set layer [$tech findLayer $name]
  puts $out "layer $name spacing [$layer getSpacing] width [$layer getWidth]"
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    puts $out "tracks $name y [$grid getGridY]"
  } else {
    puts $out "tracks $name x [$grid getGridX]"
  }
}

# tiles, their M6 obstructions and their pins on M6 and M7
set tiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "lpm_tile"} {
    continue
  }
  incr tiles
  set name [$inst getName]
  set transform [$inst getTransform]
  set bbox [$inst getBBox]
  puts $out "tile $name [$master getName] [$inst getOrient] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $open_layers} {
      continue
    }
    set rect [$box getBox]
    $transform apply $rect
    put_box $out tile_obs $name $layer $rect
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $open_layers} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        put_box $out tile_pin $name $layer $rect
      }
    }
  }
}
if {$tiles != 8} {
  puts stderr "FAIL $tiles instances of lpm_tile in the top"
  exit 1
}

# the top's own wires, vias and straps on M6 and M7
# A via shape is placed from its definition's boxes, since the wire
# iterator gives it without a layer.
foreach net [$block getNets] {
  set net_name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $open_layers} {
          put_box $out signal $net_name $layer $shape
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $open_layers} {
          puts $out "signal $net_name $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]\
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $open_layers} {
          put_box $out supply $net_name $layer $sbox
        }
        continue
      }
      foreach box [$sbox getViaBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $open_layers} {
          put_box $out supply $net_name $layer $box
        }
      }
    }
  }
}

# the top's pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $out pin [$bterm getName] [[$box getTechLayer] getName] $box
    }
  }
}
close $out
