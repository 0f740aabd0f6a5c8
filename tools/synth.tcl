lassign $argv top out_dir
set sources $::env(SYNTH_SOURCES)
set sdc $::env(SYNTH_SDC)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# libraries, lvt first so that it gives the units and the flops
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# barred cells
# DFFHQx4 has no scan twin, and the platform bars the slow and the scan cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# register rules
# Registers keep their names and polarity so that the scan swap and the
# register-level checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set read_options [list -top $top]
foreach parameter [split [string trim $::env(SYNTH_PARAMETERS)]] {
  if {$parameter ne ""} {
    lappend read_options -parameter $parameter
  }
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# power intent
# The operand isolation ANDs are redundant for the logic function, so their
# outputs are held as nets to keep the compare inputs still.
foreach pattern $::env(SYNTH_KEEP_NETS) {
  set nets [get_nets -quiet $pattern]
  puts "keep nets $pattern: [llength $nets]"
  if {[llength $nets] > 0} {
    set_dont_touch $nets
  }
}

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
