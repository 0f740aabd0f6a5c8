# Every flop becomes the scan flop of the same drive and threshold. The swap
# is done in the database because scan_replace fails on this platform, and the
# instance keeps its name so that equivalence and scan checks pair it with the RTL.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^ICG} $name] || [regexp {^SDFH} $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no SDFHx${drive}_ASAP7_75t_$flavor in the libraries"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $refused] > 0} {
  utl::error FLW 903 "flops without a scan twin: [lrange $refused 0 9]"
}
utl::info FLW 904 "scan swap: $swapped flops"
