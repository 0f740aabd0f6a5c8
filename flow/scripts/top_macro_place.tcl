source [file join [file dirname [info script]] top_geometry.tcl]

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 961 "expected one macro for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# tile rows
# Ports face the spine: the upper row as drawn, the lower row mirrored.
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [find_instance "^u_tile$tile\$"]
  set x [lindex $::column_x [expr {$tile % 4}]]
  if {$tile < 4} {
    place_fixed $inst $x $::upper_row_y R0
  } else {
    place_fixed $inst $x $::lower_row_y MX
  }
}

# SRAMs
# An SRAM's pins are on one edge, which faces its logic: the two next-hop
# banks face each other across the select, bank address muxes and capture
# registers in the middle, so the first bank is mirrored, and the counter
# banks face the counter logic to their west at the east end.
#
# The tiles' pins stand on M5 along their spine edges, over all of a tile but
# its ends. A next-hop bank over such a pin field left its 22 to 25 pins in
# each row to be reached through the 2 to 4 um gaps beside the bank, where the
# global router overflowed. Each next-hop bank therefore stands in the stretch
# between two tiles' pin fields, around a channel. The shorter counter banks
# leave gaps of 7 um, which carry the pins under them.
set field_left $::field_left
set field_right $::field_right

# The gap under an SRAM also carries the register port's wires east, so the
# SRAMs stand 0.96 um above the spine's middle.
set lift 0.96
set spine_middle [expr {0.5 * ($::spine_bottom + $::spine_top)}]
set bank_gap 16.416
set row_halo $::env(MACRO_ROWS_HALO_X)
set sram_columns [list \
  {^u_nh_ram0[./]u_ram$} 2 MY \
  {^u_nh_ram1[./]u_ram$} 3 R0 \
  {^u_cnt_ram0[./]u_ram$} 0.80 R0 \
  {^u_cnt_ram1[./]u_ram$} next R0]
set srams {}
foreach {pattern where orientation} $sram_columns {
  set inst [find_instance $pattern]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $::units}]
  set height [expr {double([$master getHeight]) / $::units}]
  if {$where eq "next"} {
    set x [snap [expr {$x + $previous_width + $bank_gap}] $::macro_grid]
  } elseif {[string is integer $where]} {
    set stretch_left [expr {[lindex $::column_x [expr {$where - 1}]] + $field_right + $row_halo}]
    set stretch_right [expr {[lindex $::column_x $where] + $field_left - $row_halo}]
    if {$stretch_right - $stretch_left < $width} {
      utl::error FLW 965 [format "%s needs %.3f um between the pin fields of columns %d and %d, which leave %.3f um" \
        [$inst getName] $width [expr {$where - 1}] $where [expr {$stretch_right - $stretch_left}]]
    }
    set x [snap [expr {0.5 * ($stretch_left + $stretch_right - $width)}] $::macro_grid]
  } else {
    set x [snap [expr {$where * $::die_width}] $::macro_grid]
  }
  set y [snap [expr {$spine_middle - $height / 2 + $lift}] $::macro_grid]
  place_fixed $inst $x $y $orientation
  lappend srams $inst
  set previous_width $width
}

# rows only in the spine
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($::spine_bottom * $::units) || [$box yMax] > round($::spine_top * $::units)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 962 "rows outside the spine removed: $removed"

# hold buffer room at the SRAM pins
# Global placement keeps logic out of a strip at each SRAM's pin edge, and
# later repair can still put the hold buffers there.
set strip 2.7
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left [expr {[$box xMax] + round($row_halo * $::units)}]
    set right [expr {$left + round($strip * $::units)}]
  } else {
    set right [expr {[$box xMin] - round($row_halo * $::units)}]
    set left [expr {$right - round($strip * $::units)}]
  }
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setSoft
}

# pin access of the counter banks
# The counter bank's abstract leaves 0.1 um open between its M4 pins and its
# M4 obstruction, and its pins stand at 0.144 um, so the router dropped M5
# vias into that strip, and the M5 stubs of neighbouring pins shorted. An M5
# obstruction over the pin strip keeps the access on M4 from the west, as the
# next-hop banks have it.
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst $srams {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [expr {[$box xMin] - round(0.072 * $::units)}] [$box yMin] \
    [expr {[$box xMin] + round(0.1 * $::units)}] [$box yMax]
}

# routing channels beside the next-hop banks
# A next-hop bank closes M2 to M4 over 42 of the spine's 48.6 um, so the
# traffic along the spine (read-back data, keys, the update bus) passes it on
# M6 or in the gaps above and below it. Logic placed in those gaps took their
# M2 and M4 tracks, and the global router overflowed at the bank's corners. The
# gaps are kept free of logic, and later repair may still use them.
foreach inst $srams {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - round($row_halo * $::units)}]
  set right [expr {[$box xMax] + round($row_halo * $::units)}]
  foreach {bottom top} [list [expr {round($::spine_bottom * $::units)}] [$box yMin] \
    [$box yMax] [expr {round($::spine_top * $::units)}]] {
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setSoft
  }
}

# register port
# The register port talks to the update distribution, the next-hop table and
# the counters, which sit between the next-hop banks and east of them. Kept
# under column 1, west of the first bank, its registers gathered at the bank's
# corner and their wires overflowed the gap beside it. Its registers and the
# register-port reset synchronizer are kept in the south half of the spine
# between the two next-hop banks, over the middle of column 2, next to its pins.
set left [lindex $::column_x 2]
set region [odb::dbRegion_create $block register_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($left + 0.2 * $::tile_width) * $::units)}] \
  [expr {round(($::spine_bottom + 1.08) * $::units)}] \
  [expr {round(($left + 0.8 * $::tile_width) * $::units)}] [expr {round($spine_middle * $::units)}]
set group [odb::dbGroup_create $region register_port]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_regport|u_reg_reset_sync)[./]} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 964 "register port region: $members registers"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    utl::info FLW 963 [format "%-18s %-20s %-3s %9.3f %9.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $::units}] [expr {double([$box yMin]) / $::units}]]
  }
}
