# Clock arrival at the top's registers, the SRAMs and the tiles, in a session
# with one corner. Each register's arrival is taken midway between its early
# and late latency, as the port budgets take it. A tile's registers are put at
# its clk pin's arrival plus the insertion delay of its view, midway between
# the view's shortest and longest clock tree path at the pin's slew.

proc view_insertion {lib_file slew} {
  set input [open $lib_file]
  set lines [split [read $input] "\n"]
  close $input
  set axis ""
  set template ""
  set kind ""
  array set tables {}
  foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> name]} {
      set template $name
    } elseif {$template eq "template_2" && $axis eq "" && [regexp {index_1\("([^"]*)"\)} $line -> values]} {
      set axis [split $values ,]
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> found]} {
      set kind $found
    } elseif {$kind ne "" && [regexp {values\("([^"]*)"\)} $line -> values]} {
      set tables($kind) [split $values ,]
      set kind ""
    }
  }
  if {$axis eq "" || ![info exists tables(min)] || ![info exists tables(max)]} {
    utl::error FLW 1011 "no clock tree paths in $lib_file"
  }
  set delays {}
  foreach kind {min max} {
    set values $tables($kind)
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $axis]} {incr i} {
      set low [lindex $axis [expr {$i - 1}]]
      set high [lindex $axis $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, double($slew - $low) / ($high - $low))}]
        set delay [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend delays $delay
  }
  return $delays
}

proc clock_report {corner tile_lib out} {
  set top {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend top [pin_midway $pin]
    }
  }
  set register_port {}
  foreach pin [all_registers -clock reg_clk -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend register_port [pin_midway $pin]
    }
  }
  set srams {}
  foreach pattern {*/clk */rclk */wclk} {
    foreach pin [get_pins -hierarchical $pattern] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fake* $master]} {
        lappend srams [list [get_full_name $pin] [pin_midway $pin]]
      }
    }
  }
  set tiles {}
  foreach pin [get_pins -hierarchical u_tile*/clk] {
    set arrival [pin_midway $pin]
    set slew [expr {[get_property $pin slew_max_rise]}]
    lassign [view_insertion $tile_lib $slew] shortest longest
    lappend tiles [list [get_full_name $pin] $arrival $slew $shortest $longest]
  }

  set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set earliest [tcl::mathfunc::min {*}$top]
  set latest [tcl::mathfunc::max {*}$top]
  puts $out [format "%s clk_registers %d mean_ps %.1f min_ps %.1f max_ps %.1f skew_ps %.1f" $corner \
    [llength $top] $mean $earliest $latest [expr {$latest - $earliest}]]
  if {[llength $register_port] > 0} {
    set reg_earliest [tcl::mathfunc::min {*}$register_port]
    set reg_latest [tcl::mathfunc::max {*}$register_port]
    puts $out [format "%s reg_clk_registers %d min_ps %.1f max_ps %.1f skew_ps %.1f" $corner \
      [llength $register_port] $reg_earliest $reg_latest [expr {$reg_latest - $reg_earliest}]]
  }
  set slice_earliest $earliest
  set slice_latest $latest
  foreach tile $tiles {
    lassign $tile name arrival slew shortest longest
    set registers [expr {$arrival + 0.5 * ($shortest + $longest)}]
    set slice_earliest [expr {min($slice_earliest, $arrival + $shortest)}]
    set slice_latest [expr {max($slice_latest, $arrival + $longest)}]
    puts $out [format "%s tile_pin %s arrival_ps %.1f slew_ps %.1f view_insertion_ps %.1f-%.1f registers_ps %.1f offset_ps %+.1f" \
      $corner $name $arrival $slew $shortest $longest $registers [expr {$registers - $mean}]]
  }
  foreach sram $srams {
    lassign $sram name arrival
    puts $out [format "%s sram_pin %s arrival_ps %.1f offset_ps %+.1f" $corner $name $arrival [expr {$arrival - $mean}]]
  }
  puts $out [format "%s slice_skew_ps %.1f" $corner [expr {$slice_latest - $slice_earliest}]]
}

proc pin_midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {0.5 * ($early + $late)}]
}
