source [file join [file dirname [info script]] scan_swap.tcl]

# operand isolation
# The isolating ANDs are redundant for the logic function, so the nets behind
# them are held against the repair steps, which would otherwise merge them away.
set isolated [get_nets -quiet *key_isolated*]
if {[llength $isolated] == 0} {
  utl::error FLW 931 "no operand isolation nets found"
}
set_dont_touch $isolated
utl::info FLW 932 "operand isolation nets held: [llength $isolated]"
