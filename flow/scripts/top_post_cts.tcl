# SRAM clock pins onto the register tree
# Each SRAM is clocked beside the leaf of the nearest flop whose clock comes
# through tree buffers and an even number of tree inverters, not from a clock
# gate.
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
  if {$driver eq "" || ![regexp {BUF|INV} [[$driver getMaster] getName]]} {
    continue
  }

  # root net of the leaf, up through the tree buffers and inverters
  set root $net
  set upper $driver
  set inverted 0
  while {$upper ne "" && [regexp {BUF|INV} [[$upper getMaster] getName]]} {
    if {[string match INV* [[$upper getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set root [[$upper findITerm A] getNet]
    set upper ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
  }
  if {$inverted} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $net [$root getName]]
}
# All clock pins of one SRAM join the leaf chosen for its first pin, since the
# SRAM gets one leaf buffer.
set sram_leaves [dict create]
set sram_leaf_of [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst pin source
  set box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net root
    if {$root ne $source} {
      continue
    }
    if {[dict exists $sram_leaf_of $inst] && $net ne [dict get $sram_leaf_of $inst]} {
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
  dict set sram_leaf_of $inst $best
  dict lappend sram_leaves [list $inst $best] $pin
  utl::info FLW 1003 [format "%s/%s beside %s, %.1f um from its flop" [$inst getName] $pin [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# An SRAM clock pin loads 25 fF, as much as fifty flops, and two of them on a
# leaf of seven flops gave 140 ps of clock slew there. Each SRAM therefore gets
# a leaf buffer of its own, driven by the parent of the leaf that it joins and
# placed beside its clock pins.
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set units [$block getDbUnitsPerMicron]
set reach_out [expr {round(1.6 * $units)}]
dict for {key pins} $sram_leaves {
  lassign $key inst leaf
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set name "clkbuf_[string map {. _} [$inst getName]]"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set net [odb::dbNet_create $block "clknet_[string map {. _} [$inst getName]]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set macro [$inst getBBox]
  if {[$box xMin] > ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMax] + $reach_out}]
  } else {
    set x [expr {[$macro xMin] - $reach_out - [$leaf_master getWidth]}]
  }
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 1005 "[$inst getName]: [join $pins {, }] on $name, beside [$leaf_buffer getName]"
}
global_connect

# The SRAMs' leaves are evened out with the rest of the tree.
estimate_parasitics -placement
repair_clock_tree -max_skew 40

source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets count from the mean clock arrival, which the constraints find
# only once the tree exists, so they are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
