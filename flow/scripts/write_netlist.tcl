read_db $::env(STAGE_ODB)

# taps carry no logic
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(STAGE_NETLIST)
