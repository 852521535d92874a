# Swap every DFFHQN flop for the SDFH scan flop of its size and threshold voltage. Both
# have only QN, so D, CLK and QN keep their nets; SE goes to scan_en and SI stays open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "swap.tcl: no scan_en port with a net"
}
set scan_enable [$scan_enable_port getNet]

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {!$skip && [regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> size vt]} {
    lappend flops [list $inst $size $vt]
  } elseif {![string match SDFH* $master_name]} {
    dict incr others $master_name
  }
}

foreach entry $flops {
  lassign $entry inst size vt
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "swap.tcl: no SDFHx${size}_ASAP7_75t_$vt"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}

puts "swap.tcl: [llength $flops] flops swapped for SDFH scan flops"
dict for {master count} $others {
  puts "swap.tcl: $count $master not swapped"
}
