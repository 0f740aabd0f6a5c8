set eco_script [file normalize [info script]]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir
set platform $::env(FLOW_HOME)/platforms/asap7

set signoff_budgets [expr {[info exists ::env(ECO_SIGNOFF_BUDGETS)] && $::env(ECO_SIGNOFF_BUDGETS) eq "1"}]

# slow and fast corners on the routed level
if {$signoff_budgets} {
  foreach lib [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(ECO_INPUT)
  set_mode fast
  set_mode slow
  define_scene slow -mode slow -liberty $::env(ECO_SLOW_LIBS)
  define_scene fast -mode fast -liberty $::env(ECO_FAST_LIBS)
} else {
  define_corners slow fast
  foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::env(ECO_INPUT)
}

# The routed level is extracted as for the views and sign-off: OpenROAD's
# extraction of the DEF, with each via's resistance from the platform's RC
# settings. The router's own extraction of the database takes the vias'
# resistance elsewhere and builds other networks, and read 1 ps off.
proc extract_routed {spef} {
  write_def $spef.def
  set env_before [array get ::env]
  set ::env(EXTRACT_DEF) $spef.def
  set ::env(EXTRACT_LEFS) $::env(ECO_LEFS)
  set ::env(EXTRACT_SPEF) $spef
  set status [catch {exec openroad -no_init -no_splash -threads $::env(ECO_EXTRACT_THREADS) -exit \
    [file join [file dirname $::eco_script] extract.tcl] > [file rootname $spef]_extract.log 2>@1} message]
  array unset ::env EXTRACT_*
  array set ::env $env_before
  if {$status} {
    utl::error FLW 947 "extraction of $spef.def failed: $message"
  }
  file delete $spef.def
  read_spef $spef
}

proc timing_figures {label} {
  set figures [dict create \
    setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
    setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] \
    hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
    hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  utl::info FLW 945 "$label [join $figures]"
  return $figures
}

proc router_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 946 "no router report $report"
  }
  set input [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
  return $count
}

# constraints
# Port budgets count from the mean clock arrival of the routed tree, so the
# constraints are read with the tree marked as built. With sign-off's
# budgets the wires are extracted first, as sign-off reads them, so that the
# reference register is chosen on the routed tree.
set ::clock_tree_built 1
if {$signoff_budgets} {
  extract_routed $report_dir/route.spef
  foreach mode {slow fast} {
    read_sdc -mode $mode $::env(ECO_SDC)
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode slow
  write_sdc -no_timestamp $report_dir/eco_constraints.sdc
  source [file join [file dirname $eco_script] signoff_budgets.tcl]
  foreach mode {slow fast} {
    signoff_output_budgets $mode $mode $report_dir/eco_budgets_$mode.rpt
  }
} else {
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# figures of the routed level
if {!$signoff_budgets} {
  extract_routed $report_dir/route.spef
}
set before [timing_figures before]
set markers_before [router_markers $::env(ECO_DRC_INPUT)]
set setup_short [expr {[dict get $before setup_wns_ps] < $::env(SETUP_SLACK_MARGIN)}]
set hold_short [expr {[dict get $before hold_wns_ps] < $::env(HOLD_SLACK_MARGIN)}]
set limit_misses [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $report_dir/route_hold.rpt

# repair of the last misses
# Slack under the level's margins is repaired too, because sign-off and the
# flat timing of the slice read a few picoseconds worse than this session.
# Cells that stay are locked, so that only new and resized cells move and the
# routed wiring of the rest stays.
set repaired 0
if {$setup_short || $hold_short || $limit_misses > 0} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  if {$limit_misses > 0} {
    repair_design
  }
  if {$setup_short} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  set repaired 1
}

# detailed route of the changed nets and of any marker left
# The database is written before the new extraction, which would drop the
# router's patches, so it holds the wiring exactly as routed.
set markers_after $markers_before
if {$repaired || $markers_before > 0} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set markers_after [router_markers $report_dir/eco_drc.rpt]
}
write_db $::env(ECO_OUTPUT)
write_def $::env(ECO_DEF_OUTPUT)
if {$signoff_budgets} {
  file copy -force $report_dir/eco_constraints.sdc $::env(ECO_SDC_OUTPUT)
} else {
  write_sdc -no_timestamp $::env(ECO_SDC_OUTPUT)
}
if {$repaired || $markers_before > 0} {
  extract_routed $report_dir/eco.spef
  file copy -force $report_dir/eco.spef $report_dir/eco_final.spef
} else {
  file copy -force $report_dir/route.spef $report_dir/eco_final.spef
}
set after [timing_figures after]

set out [open $report_dir/eco_summary.rpt w]
puts $out "figure before after"
dict for {name value} $before {
  puts $out "$name $value [dict get $after $name]"
}
puts $out "router_markers $markers_before $markers_after"
puts $out "repaired $repaired"
close $out
