# netlist of a placed or routed DEF, without cells that have no function
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
foreach lib $::env(NETLIST_LIBS) {
  read_liberty $lib
}
read_def $::env(NETLIST_DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[get_lib_cells -quiet */$name] eq "" && [[ord::get_db_block] findInst $name] eq "NULL"} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
