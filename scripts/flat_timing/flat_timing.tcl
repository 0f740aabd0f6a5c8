set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set offset_limit_ps 40.0
set skew_limit_ps 100.0

proc fail {message} {
  puts stderr "FAIL $message"
  exit 1
}

# inputs
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_NETLIST) \
  $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}

# both levels' netlists, linked flat
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design castlebar_lpm
foreach tile $tiles {
  if {[llength [get_cells $tile]] != 1} {
    fail "no tile instance $tile in the top's netlist"
  }
}

# constraints of the mode
# The top's constraints time the slice. The tile's own port budgets do not
# apply here, since its ports are inner pins of the flat design.
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::env(SCAN_EN) 0
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# parasitics, the tiles' from the one extraction of the hardened tile
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

set detail [file rootname $report]
report_parasitic_annotation -report_unannotated > ${detail}_unannotated.rpt

set out [open $report w]
proc figure {name value} {
  puts $::out "$::mode.$::corner.$name $value"
  puts "$::mode.$::corner.$name $value"
}
set failures {}

# Drivers without parasitics are counted, not judged, since unused outputs
# and tie cells have none.
set input [open ${detail}_unannotated.rpt]
set unannotated [expr {[regexp {Found (\d+) unannotated} [read $input] -> count] ? $count : "unknown"}]
close $input
figure unannotated_drivers $unannotated

# registers and SRAMs of each level
set registers [all_registers -cells]
set tile_cells {}
set top_cells {}
foreach cell $registers {
  if {[string match u_tile?/* [get_full_name $cell]]} {
    lappend tile_cells $cell
  } else {
    lappend top_cells $cell
  }
}
figure tile_registers [llength $tile_cells]
figure top_registers_and_macros [llength $top_cells]

proc worst_slack {from to delay} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# overall slack
# Every path between registers and SRAMs is judged. Port budgets count from the
# mean clock arrival, which flat is that of the whole slice, not the top's that
# the top is signed off against, so paths from and to ports are reported only.
figure setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
figure hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach {check delay} {setup max hold min} {
  set slack [worst_slack $registers $registers $delay]
  if {$slack eq ""} {
    fail "no $check path between registers"
  }
  figure register_${check}_wns_ps [format %.1f $slack]
  if {$slack < 0} {
    lappend failures "$check slack [format %.1f $slack] ps"
  }
}

# slack across the tile boundary
# Paths between the top's registers or SRAMs and the tiles' registers are kept
# apart from those that the top's ports start or end, mainly the scan chains.
set crossings [list top_to_tile $top_cells $tile_cells tile_to_top $tile_cells $top_cells \
  ports_to_tile [all_inputs -no_clocks] $tile_cells tile_to_ports $tile_cells [all_outputs]]
foreach {direction from to} $crossings {
  foreach {check delay} {setup max hold min} {
    set slack [worst_slack $from $to $delay]
    if {$slack eq ""} {
      fail "no $check path $direction"
    }
    figure ${direction}_${check}_slack_ps [format %.1f $slack]
    report_checks -from $from -to $to -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > ${detail}_${direction}_${check}.rpt
  }
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > ${detail}_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > ${detail}_hold.rpt

# clock arrival at the registers of clk
# Each register is taken midway between its early and late arrival. Clock
# gates and SRAMs are no registers of the tree, so the SRAMs are reported on
# their own.
set arrivals [dict create]
set named {}
set srams {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_full_name $pin]
  set arrival [expr {0.5 * ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise])}]
  if {[string match fake* $master]} {
    lappend srams [list $name $arrival]
    continue
  }
  if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
    continue
  }
  set level [expr {[regexp {^(u_tile[0-7])/} $name -> tile] ? $tile : "top"}]
  dict lappend arrivals $level $arrival
  lappend named [list $arrival $name]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
if {![dict exists $arrivals top]} {
  fail "no register of the top on clk"
}
set top_mean [mean [dict get $arrivals top]]
figure top_clock_arrival_mean_ps [format %.1f $top_mean]
foreach sram $srams {
  figure sram_clock_offset_ps "[lindex $sram 0] [format %+.1f [expr {[lindex $sram 1] - $top_mean}]]"
}
set values [dict get $arrivals top]
figure top_clock_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
set all [dict get $arrivals top]
set tile_arrivals {}
set worst_offset 0.0
foreach tile $tiles {
  if {![dict exists $arrivals $tile]} {
    fail "no register of $tile on clk"
  }
  set values [dict get $arrivals $tile]
  set offset [expr {[mean $values] - $top_mean}]
  figure ${tile}_clock_offset_ps [format %+.1f $offset]
  figure ${tile}_clock_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
  lappend tile_arrivals {*}$values
  lappend all {*}$values
}
set tiles_offset [expr {[mean $tile_arrivals] - $top_mean}]
figure tiles_clock_offset_ps [format %+.1f $tiles_offset]
figure worst_tile_clock_offset_ps [format %+.1f $worst_offset]
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
figure slice_clock_skew_ps [format %.1f $skew]
set named [lsort -real -index 0 $named]
figure earliest_register "[lindex $named 0 1] [format %.1f [lindex $named 0 0]]"
figure latest_register "[lindex $named end 1] [format %.1f [lindex $named end 0]]"
if {abs($worst_offset) > $offset_limit_ps} {
  lappend failures "tile clock offset [format %+.1f $worst_offset] ps, limit $offset_limit_ps"
}
if {$skew > $skew_limit_ps} {
  lappend failures "slice clock skew [format %.1f $skew] ps, limit $skew_limit_ps"
}
close $out

if {[llength $failures]} {
  fail "$mode $corner: [join $failures {; }]"
}
puts "PASS flat timing $mode $corner"
