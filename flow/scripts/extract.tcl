foreach file [list $::env(EXTRACT_DEF) {*}$::env(EXTRACT_LEFS)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts stderr "FAIL missing input $file"
    exit 1
  }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
