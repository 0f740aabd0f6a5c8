source [file join [file dirname [info script]] top_geometry.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# spine rails and straps, as in the tile
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# M6 straps only between the tile rows
# The tiles leave their M6 bands open for the top's buses, so no strap of the
# top may cross the rows on M6.
set m6_width 0.288
set m6_pitch 5.4
set pair_span [expr {2 * $m6_width + 0.096}]
set room [expr {$::spine_top - $::spine_bottom - 2.0 - $pair_span}]
set count [expr {int(floor($room / $m6_pitch)) + 1}]
set offset [expr {$::spine_bottom + 1.0 + ($room - ($count - 1) * $m6_pitch) / 2}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch \
  -offset [format %.3f $offset] -number_of_straps $count

# M7 straps over the whole die
# Pairs stand 5.4 um apart, and 2.7 um apart over the middle half of each tile
# column, where the entry array and the tile's densest clock buffers switch,
# and over the counter SRAMs.
set dense_zones {}
foreach left $::column_x {
  lappend dense_zones [list [expr {$left + 0.25 * $::tile_width}] [expr {$left + 0.75 * $::tile_width}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend dense_zones [list [expr {double([$box xMin]) / $::units - 2.0}] \
      [expr {double([$box xMax]) / $::units + 2.0}]]
  }
}
set m7_width 0.544
set m7_spacing 0.256
set x 1.35
while {$x + 2 * $m7_width + $m7_spacing < $::die_width} {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch 5.4 \
    -offset [format %.3f $x] -number_of_straps 1
  set step 5.4
  foreach zone $dense_zones {
    if {$x + 5.4 > [lindex $zone 0] && $x < [lindex $zone 1]} {
      set step 2.7
    }
  }
  set x [expr {$x + $step}]
}

# M8 and M9 wide straps
# Straps are 2.0 um wide, the most these layers take, and nets alternate every
# 4 um, so each bump's 20 um square holds two or three straps of each net. The
# offset is that of the first strap's centre. With 1.6 um straps alternating
# every 5 um, an estimate of the top's drop read half as much again.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0

# vias
# Cut pitches above M6 keep the stacked cuts at the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# The top's M7 straps land on the tile's M6 supply pins.
define_pdn_grid -name tiles -macro -cells lpm_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# next-hop SRAMs
# Their M4 supply rails get M5 straps at 2.16 um, and the spine's M6 straps
# pass over them, which leaves M6 open for the buses that cross the SRAMs.
# NEXT_HOP_GRID_HALO can narrow the grid's halo (left, bottom, right, top):
# where the spine leaves only a few rows above and below a bank, the spine's
# M6 pair nearest to it must stay, or those rows get no strap.
set next_hop_halo {1.08 1.08 1.08 1.08}
if {[info exists ::env(NEXT_HOP_GRID_HALO)]} {
  set next_hop_halo $::env(NEXT_HOP_GRID_HALO)
}
define_pdn_grid -name next_hop -macro -cells fakeram_256x64 -voltage_domains CORE -halo $next_hop_halo
add_pdn_stripe -grid next_hop -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid next_hop -layers {M4 M5}
add_pdn_connect -grid next_hop -layers {M5 M6}
add_pdn_connect -grid next_hop -layers {M6 M7} -cut_pitch 0.078

# counter SRAMs
# A counter bank read and written every cycle draws about 21 W/mm2, so its rails
# get M5 straps at 1.08 um and M6 straps at 2.7 um under the dense M7 pairs.
define_pdn_grid -name counters -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid counters -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.27
add_pdn_stripe -grid counters -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.54
add_pdn_connect -grid counters -layers {M4 M5}
add_pdn_connect -grid counters -layers {M5 M6}
add_pdn_connect -grid counters -layers {M6 M7} -cut_pitch 0.078
