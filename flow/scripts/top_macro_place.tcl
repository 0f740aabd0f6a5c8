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
    place_fixed $inst $x $::spine_top R0
  } else {
    place_fixed $inst $x $::core_bottom MX
  }
}

# SRAMs
# Pins are on the west edge, so each SRAM has its driving logic to its west:
# the select and bank address muxes ahead of the next-hop banks in the middle,
# the counter logic ahead of the counter banks at the east end. A bank's
# neighbour stands 16.4 um off, which leaves rows long enough for taps and
# room for the second bank's own pin logic.
set bank_gap 16.416

# The gap under an SRAM also carries the register port's and the lower row's
# wires, so the SRAMs stand 0.96 um above the spine's middle, which about
# halved the global router's overflow beside the next-hop banks.
set lift 0.96
set spine_middle [expr {0.5 * ($::spine_bottom + $::spine_top)}]
set sram_columns [list \
  {^u_nh_ram0[./]u_ram$} 0.51 \
  {^u_nh_ram1[./]u_ram$} next \
  {^u_cnt_ram0[./]u_ram$} 0.80 \
  {^u_cnt_ram1[./]u_ram$} next]
set srams {}
foreach {pattern where} $sram_columns {
  set inst [find_instance $pattern]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $::units}]
  set height [expr {double([$master getHeight]) / $::units}]
  if {$where eq "next"} {
    set x [snap [expr {$x + $previous_width + $bank_gap}] $::macro_grid]
  } else {
    set x [snap [expr {$where * $::die_width}] $::macro_grid]
  }
  set y [snap [expr {$spine_middle - $height / 2 + $lift}] $::macro_grid]
  place_fixed $inst $x $y R0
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
set row_halo $::env(MACRO_ROWS_HALO_X)
set strip 2.7
foreach inst $srams {
  set box [$inst getBBox]
  set right [expr {[$box xMin] - round($row_halo * $::units)}]
  set left [expr {$right - round($strip * $::units)}]
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setSoft
}

# register port
# Left to itself, the placer drew the register port east to the update
# distribution, under the first next-hop bank, where the lower gap then
# overflowed. Its registers and the register-port reset synchronizer are kept
# in the south half of the spine under column 1, next to its pins.
set left [lindex $::column_x 1]
set region [odb::dbRegion_create $block register_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($left + 5.0) * $::units)}] \
  [expr {round(($::spine_bottom + 1.08) * $::units)}] \
  [expr {round(($left + $::tile_width - 5.0) * $::units)}] [expr {round($spine_middle * $::units)}]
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
