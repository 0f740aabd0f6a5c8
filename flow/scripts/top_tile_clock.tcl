source [file join [file dirname [info script]] top_post_cts.tcl]

# tile clock leaves
# Each tile's clk pin hangs on a leaf buffer of its own. In the derivative's
# first layout the tiles with LVT leaves had their registers 35 to 37 ps after
# the top's at SS, and those with SLVT leaves 18 to 22 ps, against the 30 ps
# kept between the levels. Every tile leaf therefore takes the SLVT cell of its
# size, which has the same footprint, so nothing moves.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "lpm_tile"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set leaf [$iterm getInst]
    set name [[$leaf getMaster] getName]
    if {![regexp {^(BUF[^_]+_ASAP7_75t)_(L|R|SL)$} $name -> base vt]} {
      utl::error FLW 1011 "[$inst getName]/clk is driven by $name, not a buffer"
    }
    if {$vt ne "SL"} {
      set faster [[ord::get_db] findMaster ${base}_SL]
      if {$faster eq "NULL"} {
        utl::error FLW 1012 "no SLVT cell for $name"
      }
      $leaf swapMaster $faster
      incr swapped
    }
    utl::info FLW 1013 "[$inst getName]/clk on [$leaf getName], ${base}_SL"
  }
}
utl::info FLW 1014 "tile clock leaves swapped to SLVT: $swapped"
