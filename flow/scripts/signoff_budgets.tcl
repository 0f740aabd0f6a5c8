# Sign-off's timer takes an output budget's reference register at its late
# clock arrival for setup and its early one for hold. The router takes the
# early one for setup and the late one for hold, like a capturing register,
# with credit for the clock path that it shares with the launching register,
# which read the tile's outputs 13 to 35 ps worse. So the router's session
# times each corner in a mode of its own, and its output budgets are given
# there as plain delays against the clock edge, with the reference register's
# arrival at that corner taken off. Input budgets read alike in both timers
# and stay as the constraints set them.

proc reference_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in scene $scene: $text"
  }
  return [list $early $late]
}

proc signoff_output_budgets {mode scene report} {
  set_mode $mode
  write_sdc -no_timestamp $report.read.sdc
  set input [open $report.read.sdc]
  set lines [split [read $input] \n]
  close $input

  set pattern {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
  set budgets {}
  foreach line $lines {
    if {![string match set_output_delay* $line]} continue
    if {![regexp $pattern $line -> value clock side pin port]} {
      error "output budget not read: $line"
    }
    dict set budgets $port $side [list $value $clock $pin]
  }
  if {![dict size $budgets]} {
    error "no output budget with a reference register in mode $mode"
  }

  set out [open $report w]
  puts $out "port side budget reference early late delay"
  dict for {port sides} $budgets {
    if {[dict size $sides] != 2} {
      error "output $port has no pair of setup and hold budgets"
    }
    foreach side {max min} {
      lassign [dict get $sides $side] value clock pin
      lassign [reference_arrival [get_pins $pin] $clock $scene] early late
      set delay [expr {$value - ($side eq "max" ? $late : $early)}]
      set_output_delay -clock $clock -$side $delay [get_ports $port]
      puts $out "$port $side $value $pin $early $late [format %.6f $delay]"
    }
  }
  close $out

  write_sdc -no_timestamp $report.sdc
  set input [open $report.sdc]
  set left [regexp -all -line {^set_output_delay .*-reference_pin} [read $input]]
  close $input
  if {$left} {
    error "$left output budgets in mode $mode still count from a reference register"
  }
}

# In the layout flow's own session both corners share one mode. Setup is
# judged at the slow corner and hold at the fast one, so each output's setup
# budget takes the reference register's late arrival at the first and its hold
# budget the early arrival at the second. The other corner of each check then
# reads looser than sign-off, where both have wide slack.
proc corner_output_budgets {setup_scene hold_scene report} {
  write_sdc -no_timestamp $report.read.sdc
  set input [open $report.read.sdc]
  set lines [split [read $input] \n]
  close $input

  set pattern {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
  set budgets {}
  foreach line $lines {
    if {![string match set_output_delay* $line]} continue
    if {![regexp $pattern $line -> value clock side pin port]} {
      error "output budget not read: $line"
    }
    dict set budgets $port $side [list $value $clock $pin]
  }
  if {![dict size $budgets]} {
    error "no output budget with a reference register"
  }

  set out [open $report w]
  puts $out "port side budget reference scene early late delay"
  dict for {port sides} $budgets {
    if {[dict size $sides] != 2} {
      error "output $port has no pair of setup and hold budgets"
    }
    foreach side {max min} {
      lassign [dict get $sides $side] value clock pin
      set scene [expr {$side eq "max" ? $setup_scene : $hold_scene}]
      lassign [reference_arrival [get_pins $pin] $clock $scene] early late
      set delay [expr {$value - ($side eq "max" ? $late : $early)}]
      set_output_delay -clock $clock -$side $delay [get_ports $port]
      puts $out "$port $side $value $pin $scene $early $late [format %.6f $delay]"
    }
  }
  close $out

  write_sdc -no_timestamp $report.sdc
  set input [open $report.sdc]
  set left [regexp -all -line {^set_output_delay .*-reference_pin} [read $input]]
  close $input
  if {$left} {
    error "$left output budgets still count from a reference register"
  }
}
