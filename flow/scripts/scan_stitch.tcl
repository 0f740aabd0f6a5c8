# Chain 0 takes the flops of the west half of the core and chain 1 those of the
# east half. Each runs in a serpentine over horizontal bands from the top down,
# and its last band runs west to east, so the chain ends at the south edge next
# to its scan_out pin, whose output budget is short in the functional mode.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_height [expr {int(8 * 0.270 * [$block getDbUnitsPerMicron])}]
set band_count [expr {([$core dy] + $band_height - 1) / $band_height}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set chain_count 2

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set chain [expr {$x < $middle ? 0 : 1}]
    set band_from_top [expr {$band_count - 1 - ($y - [$core yMin]) / $band_height}]
    set eastward [expr {($band_count - 1 - $band_from_top) % 2 == 0}]
    lappend flops [list $chain $band_from_top [expr {$eastward ? $x : -$x}] $inst]
  }
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 911 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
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

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lsearch -all -inline -integer -index 0 $flops $chain]
  if {[llength $members] > 3000} {
    utl::error FLW 913 "scan chain $chain holds [llength $members] flops, over 3,000"
  }
  set previous [scan_port_net $block "scan_in\[$chain\]"]
  foreach entry $members {
    set inst [lindex $entry 3]
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [output_net $block $inst]
  }

  # the port leaves its tie-off and joins the last flop's output net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  if {$old_net ne "NULL"} {
    foreach driver [$old_net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set tie [$driver getInst]
      $driver disconnect
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $port connect $previous
  utl::info FLW 912 "scan chain $chain: [llength $members] flops"
}
