# Signal pins of the top from a committed pin table, in place of top_pins.tcl.
#
# PIN_TABLE names the table (flow/castlebar_lpm_1250/pin_table.tsv, written by
# scripts/pins/pin_table.py from release 1.1's routed top). Each signal pin gets
# the table's layer and rectangle at the table's location, with the table's
# status, so the top keeps 1.1's pins. The script stops with an error when a
# signal port of the design has no row, a row names no signal port, a direction
# differs, or the ports stand in another order than the table's rows: the order
# of the pins follows from the ports, which a pin script cannot reorder.
# Supply pins are the bump script's and stay as they are.
#
# top_pins.tcl checks that each pin lies on its edge, and places the pins after
# the grid so that they keep off its straps. Here each table pin must lie on the
# die's edge and come within its layer's spacing of no supply strap and no other
# pin. A table pin is not moved to make room, so a grid that changed under the
# pins stops the floorplan here.
#
# The flow's place stage places the pins again: its IO placement step runs
# place_pins, which moves PLACED pins, because FOOTPRINT_TCL, which would make it
# skip the step, is not passed to that stage. The script therefore runs again as
# PRE_GLOBAL_PLACE_TCL and puts the pins back before global placement and port
# buffering. (POST_IO_PLACEMENT_TCL comes after that step has written its
# database, so it would not keep them.)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

if {![info exists ::env(PIN_TABLE)] || $::env(PIN_TABLE) eq ""} {
  utl::error FLW 980 "PIN_TABLE is not set; it names the pin table that the top's signal pins are placed from"
}
set pin_table $::env(PIN_TABLE)
if {![file readable $pin_table]} {
  utl::error FLW 981 "pin table $pin_table cannot be read"
}

# the table: '# key: value' header lines, the column line, then one row a pin
set table_columns {order name direction layer x1 y1 x2 y2 x y orient status}
set handle [open $pin_table r]
set table_text [read $handle]
close $handle
set table_header [dict create]
set table_rows {}
set seen_columns 0
set line_number 0
foreach line [split $table_text "\n"] {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string index $line 0] eq "#"} {
    if {[regexp {^#\s*([a-z ]+):\s*(.*)$} $line -> key value]} {
      dict set table_header [string trim $key] [string trim $value]
    }
    continue
  }
  set fields [split $line "\t"]
  if {!$seen_columns} {
    if {$fields ne $table_columns} {
      utl::error FLW 982 "$pin_table:$line_number: the column line is not: $table_columns"
    }
    set seen_columns 1
    continue
  }
  if {[llength $fields] != [llength $table_columns]} {
    utl::error FLW 982 "$pin_table:$line_number: [llength $fields] fields, not [llength $table_columns]"
  }
  set row [dict create]
  foreach key $table_columns value $fields {
    if {$key in {order x1 y1 x2 y2 x y} && ![string is entier -strict $value]} {
      utl::error FLW 982 "$pin_table:$line_number: $key '$value' is not a whole number"
    }
    dict set row $key $value
  }
  lappend table_rows $row
}
if {[llength $table_rows] == 0} {
  utl::error FLW 982 "$pin_table holds no rows"
}
foreach key {units pins} {
  if {![dict exists $table_header $key]} {
    utl::error FLW 982 "$pin_table has no '# $key:' header line"
  }
}
if {[dict get $table_header pins] != [llength $table_rows]} {
  utl::error FLW 982 "$pin_table gives [dict get $table_header pins] pins in its header and has [llength $table_rows] rows"
}
if {[dict get $table_header units] != $units} {
  utl::error FLW 983 "$pin_table is in [dict get $table_header units] units per um, the block in $units"
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[dict exists $table_header die] && [dict get $table_header die] ne $die_box} {
  utl::error FLW 983 "$pin_table was taken from a die of [dict get $table_header die], the block's is $die_box"
}

# ports against rows
set rows_by_name [dict create]
set table_order {}
set order 0
foreach row $table_rows {
  set name [dict get $row name]
  incr order
  if {[dict get $row order] != $order} {
    utl::error FLW 982 "$pin_table: row $name has order [dict get $row order] in place $order"
  }
  if {[dict exists $rows_by_name $name]} {
    utl::error FLW 982 "$pin_table: $name has two rows"
  }
  dict set rows_by_name $name $row
  lappend table_order $name
}
set ports {}
set port_order {}
set no_row {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  lappend ports $port
  if {[dict exists $rows_by_name $name]} {
    lappend port_order $name
  } else {
    lappend no_row $name
  }
}
set no_port {}
foreach name $table_order {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getSigType] in {POWER GROUND}} {
    lappend no_port $name
  }
}
if {[llength $no_row] > 0 || [llength $no_port] > 0} {
  utl::error FLW 984 "the design and $pin_table differ: [llength $no_row] signal ports without a row\
    ([lrange $no_row 0 9]), [llength $no_port] rows without a signal port ([lrange $no_port 0 9])"
}
set wrong_direction {}
foreach port $ports {
  set name [$port getName]
  if {[$port getIoType] ne [dict get $rows_by_name $name direction]} {
    lappend wrong_direction "$name [$port getIoType]/[dict get $rows_by_name $name direction]"
  }
}
if {[llength $wrong_direction] > 0} {
  utl::error FLW 985 "[llength $wrong_direction] ports differ in direction from $pin_table (port/table):\
    [lrange $wrong_direction 0 9]"
}
if {$port_order ne $table_order} {
  foreach name $port_order other $table_order {
    if {$name ne $other} {
      break
    }
  }
  utl::error FLW 986 "the design lists its signal ports in another order than $pin_table: $name where the table has $other"
}

# the pins
set placed [dict create]
set pin_boxes {}
foreach port $ports {
  set name [$port getName]
  set row [dict get $rows_by_name $name]
  set layer [$tech findLayer [dict get $row layer]]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    utl::error FLW 987 "$name: [dict get $row layer] is not a routing layer"
  }
  if {[dict get $row orient] ne "N"} {
    utl::error FLW 987 "$name: orientation [dict get $row orient]; this script places N pins only"
  }
  set status [dict get $row status]
  if {$status ni {PLACED FIXED}} {
    utl::error FLW 987 "$name: status $status, not PLACED or FIXED"
  }
  set x [dict get $row x]
  set y [dict get $row y]
  set box [list [expr {$x + [dict get $row x1]}] [expr {$y + [dict get $row y1]}] \
    [expr {$x + [dict get $row x2]}] [expr {$y + [dict get $row y2]}]]
  lassign $box x1 y1 x2 y2
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    utl::error FLW 988 "$name: the table puts its pin at $box, outside the die"
  }
  if {$x1 != [$die xMin] && $y1 != [$die yMin] && $x2 != [$die xMax] && $y2 != [$die yMax]} {
    utl::error FLW 988 "$name: the table puts its pin at $box, off the die's edge"
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
  # the database calls DEF's FIXED FIRM
  $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
  lappend pin_boxes [list $name [$layer getName] [$layer getSpacing] $x1 $y1 $x2 $y2]
  dict incr placed [$layer getName]
}

# keep off the straps and each other: within a layer's spacing of the pin, no
# supply strap and no other pin
proc pin_table_near {a b spacing} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 + $spacing && $bx1 < $ax2 + $spacing && $ay1 < $by2 + $spacing && $by1 < $ay2 + $spacing}]
}
set edge_reach [expr {round(1.0 * $units)}]
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      lassign $box x1 y1 x2 y2
      if {$x1 > [$die xMin] + $edge_reach && $y1 > [$die yMin] + $edge_reach \
        && $x2 < [$die xMax] - $edge_reach && $y2 < [$die yMax] - $edge_reach} {
        continue
      }
      dict lappend straps [[$wire getTechLayer] getName] [list [$net getName] $box]
    }
  }
}
set clashes {}
set count [llength $pin_boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $pin_boxes $i] name layer spacing x1 y1 x2 y2
  set box [list $x1 $y1 $x2 $y2]
  if {[dict exists $straps $layer]} {
    foreach strap [dict get $straps $layer] {
      if {[pin_table_near $box [lindex $strap 1] $spacing]} {
        lappend clashes "$name/[lindex $strap 0]"
      }
    }
  }
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $pin_boxes $j] other other_layer - ox1 oy1 ox2 oy2
    if {$other_layer eq $layer && [pin_table_near $box [list $ox1 $oy1 $ox2 $oy2] $spacing]} {
      lappend clashes "$name/$other"
    }
  }
}
if {[llength $clashes] > 0} {
  utl::error FLW 989 "[llength $clashes] table pins come within their layer's spacing of a supply strap or\
    another pin: [lrange $clashes 0 9]"
}

set layers {}
dict for {layer number} $placed {
  lappend layers "$number on $layer"
}
utl::info FLW 990 "signal pins from $pin_table: [llength $ports] placed as the table gives ([join $layers {, }]),\
  none on a strap or another pin"
