# The platform's clock wire estimate of 51 ohm/um is far above M5's, where the
# trunk runs, and would deepen the tree.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the flops that drive and capture them, which costs hold buffers at every
# SRAM pin. Their clock pins leave the clock net here and join a leaf of the
# register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 1001 "SRAM clock pins held out of the tree: [llength $::sram_clock_pins]"
