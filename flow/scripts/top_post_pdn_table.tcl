# The post-grid hook of a top whose signal pins come from a pin table
# (PIN_TABLE): the bumps as in top_post_pdn.tcl, then the table's pins in place
# of top_pins.tcl's placement.
source [file join [file dirname [info script]] top_bumps.tcl]
source [file join [file dirname [info script]] top_pins_table.tcl]
