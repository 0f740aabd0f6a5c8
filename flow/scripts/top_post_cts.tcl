# SRAM clock pins onto the register tree
# Each joins the leaf net of the nearest flop whose clock comes from a tree
# buffer, not from a clock gate.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} {
    continue
  }

  # root net of the leaf, up through the tree buffers
  set root $net
  set upper $driver
  while {$upper ne "" && [string match *BUF* [[$upper getMaster] getName]]} {
    set root [[$upper findITerm A] getNet]
    set upper ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $net [$root getName]]
}
foreach entry $::sram_clock_pins {
  lassign $entry inst pin source
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net root
    if {$root ne $source} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1002 "no register tree leaf for [$inst getName]/$pin"
  }
  [$inst findITerm $pin] connect $best
  utl::info FLW 1003 [format "%s/%s on %s, %.1f um from its flop" [$inst getName] $pin [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Port budgets count from the mean clock arrival, which the constraints find
# only once the tree exists, so they are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
