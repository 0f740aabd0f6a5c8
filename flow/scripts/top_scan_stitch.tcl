# Each chain runs as a ring through the spine from its ports under column 2:
# west along the lower half, east along the upper half and back west along the
# lower half, in 5.4 um strips walked up and down. A synchronizer's second
# stage follows its first, so no chain ends on a first stage.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip [expr {round(5.4 * $units)}]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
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

# chain start: the port's net, or the output of the port's input buffer
proc chain_start {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 991 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# A tie cell left without loads is removed, and so is its net.
proc release_net {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# chain end: the scan output's buffer, or the port itself, leaves its tie-off
# and takes the last flop's output
proc connect_scan_out {block name net} {
  set port [$block findBTerm $name]
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set input [[$iterm getInst] findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $net
        release_net $old_net
        return
      }
    }
  }
  $port disconnect
  release_net $port_net
  $port connect $net
}

# flops by clock: clk on chain 16, reg_clk on chain 17
set chains {clk 16 reg_clk 17}
array set members {clk {} reg_clk {}}
set unassigned {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists members($clock)]} {
    lappend unassigned "[$inst getName] ($clock)"
    continue
  }
  lappend members($clock) $inst
}
if {[llength $unassigned] > 0} {
  utl::error FLW 992 "scan flops on no chain clock: [lrange $unassigned 0 9]"
}

foreach {clock chain} $chains {
  set ring_start [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
  set width [$core dx]
  set middle [expr {[$core yMin] + [$core dy] / 2}]

  # place on the ring
  set ordered {}
  foreach inst $members($clock) {
    lassign [$inst getLocation] x y
    if {$y >= $middle} {
      set along [expr {$ring_start + $x}]
    } elseif {$x < $ring_start} {
      set along [expr {$ring_start - $x}]
    } else {
      set along [expr {$ring_start + $width + ($width - $x)}]
    }
    set band [expr {$along / $strip}]
    set key [expr {$band % 2 == 0 ? $y : -$y}]
    lappend ordered [list $band $key [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  # each synchronizer's second stage right behind its first
  set by_stem [dict create]
  foreach entry $ordered {
    dict set by_stem [regsub {\$.*$} [lindex $entry 2] {}] [lindex $entry 2]
  }
  set seconds [dict create]
  foreach entry $ordered {
    set name [lindex $entry 2]
    if {[regexp {^(.*[./])first_stage([^$]*)} $name -> prefix index]} {
      set stem "${prefix}q$index"
      if {![dict exists $by_stem $stem]} {
        utl::error FLW 993 "no second stage $stem for $name"
      }
      dict set seconds [dict get $by_stem $stem] $name
    }
  }
  set by_name [dict create]
  foreach entry $ordered {
    dict set by_name [lindex $entry 2] [lindex $entry 3]
  }
  set chain_order {}
  set followers [dict create]
  dict for {second first} $seconds {
    dict set followers $first $second
  }
  foreach entry $ordered {
    set name [lindex $entry 2]
    if {[dict exists $seconds $name]} {
      continue
    }
    lappend chain_order [dict get $by_name $name]
    if {[dict exists $followers $name]} {
      lappend chain_order [dict get $by_name [dict get $followers $name]]
    }
  }

  # stitch
  set previous [chain_start $block "scan_in\[$chain\]"]
  foreach inst $chain_order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [output_net $block $inst]
  }
  connect_scan_out $block "scan_out\[$chain\]" $previous
  utl::info FLW 994 "scan chain $chain ($clock): [llength $chain_order] flops,\
    [dict size $seconds] synchronizers kept in order, last [[lindex $chain_order end] getName]"
}
