# The chains stitched after global placement run by location only, so neighbours
# often sit on different clock leaves and their skew shows up as hold misses on
# the hops. Once the tree exists each chain is reordered here by leaf: the flops
# of one leaf follow each other, walked by location.
# Every chain keeps its flops, its first and last flop and so its ports. Flops
# that match SCAN_PAIRED_FLOPS keep their successor right behind them.
set block [ord::get_db_block]
set paired_pattern [expr {[info exists ::env(SCAN_PAIRED_FLOPS)] ? $::env(SCAN_PAIRED_FLOPS) : ""}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# next scan input or scan output port behind a net, through buffers only
proc scan_successor {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port $port]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend found [list block $inst]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1011 "scan path from [$net getName] reaches [llength $found] scan inputs or outputs"
  }
  return [lindex $found 0]
}

# clock port behind a clock pin, through the tree and the clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Buffers left without loads by the move are removed, up to the flop output.
proc release_net {block net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return
    }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

# The nearest-neighbour path of a leaf is shortened by reversing any stretch
# whose reversal saves wire (2-opt), from a fixed entry and with a free end.
proc untangle {path entry_x entry_y places} {
  set points [list [list $entry_x $entry_y]]
  foreach unit $path {
    lappend points [dict get $places $unit]
  }
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] ax ay
      lassign [lindex $points $i] bx by
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $points $j] cx cy
        set before [expr {abs($ax - $bx) + abs($ay - $by)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy)}]
        if {$j + 1 < $count} {
          lassign [lindex $points [expr {$j + 1}]] dx dy
          incr before [expr {abs($cx - $dx) + abs($cy - $dy)}]
          incr after [expr {abs($bx - $dx) + abs($by - $dy)}]
        }
        if {$after < $before} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
            [lrange $points [expr {$j + 1}] end]]
          set path [concat [lrange $path 0 [expr {$i - 2}]] [lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]] \
            [lrange $path $j end]]
          set improved 1
          lassign [lindex $points $i] bx by
        }
      }
    }
  }
  return $path
}

set chains {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
    lappend chains $chain
  }
}
set total_cross_before 0
set total_cross_after 0
set total_removed 0
foreach chain [lsort -integer $chains] {
  set cells_before [llength [$block getInsts]]

  # the chain as stitched
  set order {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    lassign [scan_successor $net] kind object
    if {$kind eq "port" || $kind eq "block"} {
      break
    }
    lappend order $object
    set net [[$object findITerm QN] getNet]
    if {[llength $order] > 3000} {
      utl::error FLW 1012 "scan chain $chain runs past 3,000 flops"
    }
  }
  if {$kind eq "block" && [llength $order] == 0} {
    utl::info FLW 1019 "scan chain $chain runs through [$object getName] and is left as it is"
    continue
  }
  if {$kind ne "port" || [$object getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 1013 "scan_in\[$chain\] reaches [$object getName]"
  }
  set first [lindex $order 0]
  set last [lindex $order end]

  # units: a flop, with its paired successor behind it
  set units {}
  set paired 0
  foreach inst $order {
    if {$paired} {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
    set paired [expr {$paired_pattern ne "" && [string match $paired_pattern [$inst getName]]}]
  }
  if {$paired} {
    utl::error FLW 1015 "scan chain $chain ends on a paired flop [$last getName]"
  }

  # leaves of the units, and the clock behind them
  set root ""
  set cross_before 0
  set leaf_names [dict create]
  foreach inst $order next [lrange $order 1 end] {
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaf_names [$leaf getName] 1
    set source [clock_root $leaf]
    if {$root eq ""} {
      set root $source
    } elseif {$source ne $root} {
      utl::error FLW 1014 "scan chain $chain mixes clocks $root and $source at [$inst getName]"
    }
    if {$next ne "" && [[$next findITerm CLK] getNet] ne $leaf} {
      incr cross_before
    }
  }
  set leaves [dict create]
  set places [dict create]
  foreach unit [lrange $units 1 end-1] {
    set head [lindex $unit 0]
    dict lappend leaves [[[$head findITerm CLK] getNet] getName] $unit
    dict set places $unit [$head getLocation]
  }
  set last_leaf [[[lindex $units end 0] findITerm CLK] getNet]

  # The walk finishes one leaf before it takes the next, and goes each time to
  # the nearest flop left. The leaf of the last flop comes last, so the chain
  # still ends next to its scan output.
  set new_order [lindex $units 0]
  lassign [[lindex $new_order end] getLocation] here_x here_y
  set entry_x $here_x
  set entry_y $here_y
  set leaf [[[lindex $new_order end] findITerm CLK] getNet]
  set leaf [$leaf getName]
  while {[dict size $leaves] > 0} {
    if {![dict exists $leaves $leaf]} {
      set best ""
      dict for {name members} $leaves {
        if {$name eq [$last_leaf getName] && [dict size $leaves] > 1} {
          continue
        }
        foreach unit $members {
          lassign [dict get $places $unit] x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf $name
          }
        }
      }
    }
    set members [dict get $leaves $leaf]
    dict unset leaves $leaf
    set path {}
    while {[llength $members] > 0} {
      set best ""
      set index 0
      foreach unit $members {
        lassign [dict get $places $unit] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set pick $index
        }
        incr index
      }
      set unit [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend path $unit
      lassign [dict get $places $unit] here_x here_y
    }
    set path [untangle $path $entry_x $entry_y $places]
    foreach unit $path {
      lappend new_order {*}$unit
    }
    lassign [[lindex $new_order end] getLocation] here_x here_y
    set entry_x $here_x
    set entry_y $here_y
  }
  if {[llength $units] > 1} {
    lappend new_order {*}[lindex $units end]
  }
  if {[llength $new_order] != [llength $order] || [lindex $new_order 0] ne $first
      || [lindex $new_order end] ne $last} {
    utl::error FLW 1016 "scan chain $chain reorder lost its flops or its ends"
  }

  # stitch, from the second flop on
  set cross_after 0
  set previous $first
  foreach inst [lrange $new_order 1 end] {
    set input [$inst findITerm SI]
    set old_net [$input getNet]
    set new_net [[$previous findITerm QN] getNet]
    if {$old_net ne $new_net} {
      $input disconnect
      $input connect $new_net
      release_net $block $old_net
    }
    if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
      incr cross_after
    }
    set previous $inst
  }
  set removed [expr {$cells_before - [llength [$block getInsts]]}]
  incr total_cross_before $cross_before
  incr total_cross_after $cross_after
  incr total_removed $removed
  utl::info FLW 1017 "scan chain $chain ($root): [llength $new_order] flops on [dict size $leaf_names] leaves,\
    leaf changes $cross_before before and $cross_after after, $removed buffers removed"
}
utl::info FLW 1018 "scan chains reordered by clock leaf: leaf changes $total_cross_before before and\
  $total_cross_after after, $total_removed buffers removed"
