set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
foreach file [list $::env(VIEW_ODB) $::env(VIEW_SPEF) $::env(VIEW_SDC) {*}$::env(VIEW_LIBS)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts stderr "FAIL missing input $file"
    exit 1
  }
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# functional constraints, without the driving cells
# A driving cell on the clock port would be counted into every arc of the view.
set ::clock_tree_built 1
set ::env(SCAN_EN) 0
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name castlebar_lpm_$corner -cell_name castlebar_lpm $view_dir/castlebar_lpm_$corner.lib

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/castlebar_lpm.lef
}
