# Every flop but the reset synchronizers' becomes the scan flop of the same
# drive and threshold. The swap is done in the database because scan_replace
# fails on this platform, and each instance keeps its name so that the
# equivalence and scan checks pair it with the RTL. The reset synchronizers
# catch a reset asynchronously and stay plain flops outside the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}
set reset_synchronizer {^u_[a-z_]*reset_sync[./]}

set swapped 0
set kept 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(ICG|SDFH)} $name]} {
    continue
  }
  if {[regexp $reset_synchronizer [$inst getName]]} {
    incr kept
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
utl::info FLW 904 "scan swap: $swapped flops, $kept reset synchronizer flops kept"

# The swap makes the flops anew, which drops the timing exceptions that name
# them, so the level's constraints are read again.
read_sdc $::env(LEVEL_SDC)
