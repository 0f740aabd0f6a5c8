set view $::env(IR_VIEW)
set case $::env(IR_CASE)
set report $::env(IR_REPORT)
set supply $::env(IR_SUPPLY_V)
set limit $::env(IR_LIMIT_PCT)
set judged $::env(IR_SCALE)
set reference $::env(IR_REFERENCE_SCALE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts stderr "FAIL $message"
  exit 1
}

set tile_tables [expr {[info exists ::env(IR_TILE_POWER)] ? $::env(IR_TILE_POWER) : {}}]
foreach file [concat $::env(IR_LIBS) $::env(IR_LEFS) $::env(IR_DEF) $::env(IR_BLOCKS) $::env(IR_POWER) $tile_tables] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

# supply network and cells
# The typical libraries set the units that the layer resistances are given in.
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# layer resistance
# The platform leaves M8 and M9 without resistance, so the flow's values from
# the extraction rules are set for them.
source $platform/setRC.tcl
source $::env(IR_LAYER_RC)

# instance power
# Each table lists instance, cell and at the end watts. A tile's names stand
# without the tile instance, so one table serves all eight copies. Its names
# are kept apart from the top's, because both levels have cells of the same
# name (fillers, buffers), and a top figure must never load a tile cell.
# Where some instances may go without a figure, as in an estimate on a newer
# layout than the measured power, each draws the mean of its cell in the
# tables, or of all cells where its own is missing.
set power [dict create]
set tile_power [dict create]
set cell_sum [dict create]
set cell_count [dict create]
foreach table [concat $::env(IR_POWER) $tile_tables] {
  set scope [expr {$table in $tile_tables ? "tile_power" : "power"}]
  set input [open $table]
  while {[gets $input line] >= 0} {
    set fields [split $line "\t"]
    set watts [lindex $fields end]
    if {[llength $fields] < 3 || ![string is double -strict $watts]} {
      continue
    }
    set cell [lindex $fields 1]
    dict set $scope [string map {\\ {}} [lindex $fields 0]] $watts
    if {![string match *_ASAP7_* $cell]} {
      continue
    }
    if {![dict exists $cell_count $cell]} {
      dict set cell_count $cell 0
      dict set cell_sum $cell 0.0
    }
    dict incr cell_count $cell
    dict set cell_sum $cell [expr {[dict get $cell_sum $cell] + $watts}]
  }
  close $input
}
set loads {}
set total 0.0
set tile_total 0.0
set loaded 0
set unmatched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set in_tile [regsub {^u_tile[0-7]/} $name {} local]
  if {[dict exists $power $name]} {
    set watts [dict get $power $name]
  } elseif {$in_tile && [dict exists $tile_power $local]} {
    set watts [dict get $tile_power $local]
  } elseif {[[$inst getMaster] getType] ni {CORE BLOCK}} {
    continue
  } else {
    incr unmatched
    if {[dict exists $cell_count $master]} {
      set watts [expr {[dict get $cell_sum $master] / [dict get $cell_count $master]}]
    } else {
      set watts [expr {[tcl::mathop::+ {*}[dict values $cell_sum]] / [tcl::mathop::+ {*}[dict values $cell_count]]}]
    }
  }
  if {$watts > 0} {
    lappend loads [$inst getName] $watts
    set total [expr {$total + $watts}]
    if {$in_tile} {
      set tile_total [expr {$tile_total + $watts}]
    }
    incr loaded
  }
}
puts [format "power: %.3f mW on %d instances, %d of them at a mean" [expr {$total * 1e3}] \
  $loaded $unmatched]
puts [format "power: %.3f mW in the tiles, %.3f mW in the top" [expr {$tile_total * 1e3}] \
  [expr {($total - $tile_total) * 1e3}]]
if {$unmatched > $::env(IR_UNMATCHED_LIMIT)} {
  fail "$unmatched instances of $view have no power figure"
}

# tiles and SRAMs of the view, for naming the block under a node
set blocks {}
set input [open $::env(IR_BLOCKS)]
gets $input
while {[gets $input line] >= 0} {
  lappend blocks [split $line "\t"]
}
close $input

proc block_at {x y} {
  foreach outline $::blocks {
    lassign $outline name master x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $name
    }
  }
  return top
}

# static drop of each rail
# The solver feeds each net over its pins, which are the bump squares on M9.
# Each load scale is solved from instance powers set anew, the reference first.
# Every instance draws its power over the supply voltage, so the rail's current
# is the total power over the supply.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set out [open $report w]
puts $out [format "%s %s power_mw %.3f cell_mean_instances %d" $view $case [expr {$total * 1e3}] $unmatched]
set failures {}
set stem [file rootname $report]
foreach scale [list $reference $judged] {
  foreach {name watts} $loads {
    set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
  }
  set current [expr {$total * $scale / $supply}]
  foreach net {VDD VSS} {
    set voltages ${stem}_${net}_x$scale.csv
    analyze_power_grid -net $net -voltage_file $voltages

    # worst node of the rail
    set input [open $voltages]
    gets $input
    set worst ""
    while {[gets $input line] >= 0} {
      lassign [split $line ,] inst terminal layer x y volts
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      if {$worst eq "" || $drop > [lindex $worst 0]} {
        set worst [list $drop $inst $layer $x $y]
      }
    }
    close $input
    if {$worst eq ""} {
      fail "no voltages for $net"
    }
    lassign $worst drop inst layer x y
    set percent [expr {100.0 * $drop / $supply}]
    set verdict [expr {$scale == $judged ? "limit_pct $limit" : "reported"}]
    set line [format "%s %s %s scale %s drop_pct %.3f drop_mv %.2f x_um %.3f y_um %.3f layer %s instance %s block %s current_ma %.2f %s" \
      $view $case $net $scale $percent [expr {$drop * 1e3}] $x $y $layer $inst [block_at $x $y] \
      [expr {$current * 1e3}] $verdict]
    puts $out $line
    puts $line
    if {$scale == $judged && $percent > $limit} {
      lappend failures [format "%s drop %.3f%% over %s%% at %s times the load" $net $percent $limit $scale]
    }
  }
}
close $out

if {[llength $failures]} {
  fail "$view $case: [join $failures {; }]"
}
puts "PASS drop $view $case"
