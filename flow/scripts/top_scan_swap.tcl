# Every flop but the reset synchronizers' becomes the scan flop of the same
# drive and threshold, in the database and under its own name, since
# scan_replace fails on this platform. The reset synchronizers catch a reset
# asynchronously and stay plain flops outside the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 981 "scan_en has no net"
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
    utl::error FLW 982 "no SDFHx${drive}_ASAP7_75t_$flavor in the libraries"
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
  utl::error FLW 983 "flops without a scan twin: [lrange $refused 0 9]"
}
utl::info FLW 984 "scan swap: $swapped flops, $kept reset synchronizer flops kept"

# The swap makes the flops anew, which drops the timing exceptions that name
# them, so the constraints are read again.
read_sdc $::env(TOP_SDC)
