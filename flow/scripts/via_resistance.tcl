# The extractor takes each cut layer's resistance from the technology, where
# the kit leaves it at zero. Each via is given the resistance that the
# platform's RC settings state, which otherwise reach only the wire estimates.
set rc_settings [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set vias_set 0
foreach line [split [read $rc_settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      puts stderr "FAIL no cut layer $via"
      exit 1
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr vias_set
  }
}
close $rc_settings
if {$vias_set == 0} {
  puts stderr "FAIL no via resistance in the platform's RC settings"
  exit 1
}
