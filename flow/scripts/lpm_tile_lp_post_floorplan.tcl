source [file join [file dirname [info script]] lpm_tile_post_floorplan.tcl]

# compare XORs
# The kit's XOR2x2 has less input capacitance than its XOR2x1 but takes about a
# third more internal energy a transition, and the compare XORs switch with the
# key in every lookup. They sit on paths with hundreds of picoseconds of slack,
# so they take the XOR2x1 here, and the level bars XOR2x2 from the repairs.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^XOR2x2_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor]} {
    $inst swapMaster [$db findMaster XOR2x1_ASAP7_75t_$flavor]
    incr swapped
  }
}
if {$swapped == 0} {
  utl::error FLW 933 "no XOR2x2 found to swap"
}
utl::info FLW 934 "XOR2x2 swapped for XOR2x1: $swapped"
