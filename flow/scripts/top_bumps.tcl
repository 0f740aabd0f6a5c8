source [file join [file dirname [info script]] top_geometry.tcl]

# Bumps stand in a checkerboard at 50 um pitch, centred at (25 + 50 i, 25 + 50 j)
# um from the die's lower left corner, VDD where i + j is even and VSS where it
# is odd. Each bump becomes pins of its net on the M9 straps within a 20 um
# square about its centre, which are the points that feed the grid.
set m9 [[[ord::get_db] getTech] findLayer M9]
set bump_pitch 50.0
set landing 10.0

set straps [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  dict set straps $name $boxes

  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
  }
  # the bumps are the supply's only pins
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  $port setIoType INOUT
  $port setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $port setSpecial
}

set columns [expr {int(floor($::die_width / $bump_pitch))}]
set rows [expr {int(floor($::die_height / $bump_pitch))}]
array set bumps {VDD 0 VSS 0}
set pins 0
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set center_x [expr {round((0.5 + $i) * $bump_pitch * $::units)}]
    set center_y [expr {round((0.5 + $j) * $bump_pitch * $::units)}]
    set reach [expr {round($landing * $::units)}]
    set port [$block findBTerm $name]
    set landed 0
    foreach box [dict get $straps $name] {
      lassign $box x1 y1 x2 y2
      set x1 [expr {max($x1, $center_x - $reach)}]
      set y1 [expr {max($y1, $center_y - $reach)}]
      set x2 [expr {min($x2, $center_x + $reach)}]
      set y2 [expr {min($y2, $center_y + $reach)}]
      if {$x1 < $x2 && $y1 < $y2} {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
        incr landed
        incr pins
      }
    }
    if {$landed == 0} {
      utl::error FLW 971 "no $name strap under the bump at ($i, $j)"
    }
    incr bumps($name)
  }
}
utl::info FLW 972 "bumps: $bumps(VDD) VDD, $bumps(VSS) VSS, $pins M9 landing pins"
