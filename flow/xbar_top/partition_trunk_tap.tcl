# PARTITION CLOCK TRUNK, AFTER THE TREE
# Hangs the trunk of partition_trunk.tcl on the built tree, at the tap that puts the
# partitions' mean register arrival (each pin's arrival plus the partition's own mean
# latency, PARTITION_MEAN_CLOCK_FILE) on the top registers' mean arrival at the slow
# corner. Taps are the clock port's net and the outputs of ungated tree buffers within
# PARTITION_TRUNK_TAP_REACH_UM of the trunk's root.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findInst partition_clock_root]
if {$root eq "NULL"} {
  error "partition_trunk_tap.tcl: no trunk (partition_trunk.tcl runs before the tree)"
}
set root_input [$root findITerm A]
set ::partition_trunk_feed_master [[ord::get_db] findMaster $::env(PARTITION_TRUNK_BUFFER)]

# Propagated clocks and the mean-arrival helpers of the SDC
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# The tree's clock-path slews, before the trunk is balanced to it
source [file join [file dirname [info script]] clock_slew_repair.tcl]

# The partition's mean register arrival at the slow corner, written with its views
set stream [open $::env(PARTITION_MEAN_CLOCK_FILE)]
set partition_mean [string trim [read $stream]]
close $stream
if {![string is double -strict $partition_mean]} {
  error "partition_trunk_tap.tcl: unreadable mean arrival '$partition_mean' in $::env(PARTITION_MEAN_CLOCK_FILE)"
}

proc rising_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc top_mean {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name registers means
  return [sta::time_sta_ui [dict get $means slow]]
}

# TRUNK FEED
# The trunk's root stands in the corridor about 120 um north of the clock port. A buffer
# beside the port (partition_clock_feed) drives that wire, so that the port's driver
# (the SDC's BUFx2) drives short wires only: on 027bc21's build, with the root itself on
# the port's net, its input had 168 ps of slew at SS and the first delay stage's 156 ps,
# over the SDC's 90 ps clock-path limit. The feed is the trunk's first stage, and the
# trunk's delay is measured from its input.
set port_box [[$block findBTerm clk] getBBox]
set feed [odb::dbInst_create $block $::partition_trunk_feed_master partition_clock_feed]
$feed setLocation [expr {[$port_box xMin] - 2000}] [expr {[$port_box yMax] + 1000}]
$feed setPlacementStatus PLACED
set feed_net [odb::dbNet_create $block partition_clock_feed_net]
$feed_net setSigType CLOCK
[$feed findITerm Y] connect $feed_net
$root_input connect $feed_net
set root_input [$feed findITerm A]

# The clock port's net, from which the trunk's own delay is measured
set port_net [[$block findBTerm clk] getNet]
$root_input connect $port_net
estimate_parasitics -placement
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_rowgroup"} {
    lappend partition_pins "[$inst getName]/clk"
  }
}
set trunk {}
foreach pin $partition_pins {
  lappend trunk [rising_arrival $pin]
}
set port_arrival [rising_arrival [$feed getName]/A]
set trunk_delay [expr {[tcl::mathop::+ {*}$trunk] / [llength $trunk] - $port_arrival}]
set trunk_spread [expr {[tcl::mathfunc::max {*}$trunk] - [tcl::mathfunc::min {*}$trunk]}]

# The top registers' mean arrival (partitions and register files aside)
set top_mean [top_mean]
set wanted [expr {$top_mean - $partition_mean - $trunk_delay}]

set root_x [[$root getBBox] xMin]
set root_y [[$root getBBox] yMin]
set delay_stages 0
if {$wanted < $port_arrival} {
  # The top's registers come before the partitions' even with the trunk on the port:
  # a chain of buffers next to the port delays the top's tree by the difference. Its
  # length comes from the delay of one stage, measured, and is measured again once.
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $feed} {
      lappend loads $iterm
    }
  }
  proc delay_chain {stages loads port_net port_box} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(PARTITION_TRUNK_BUFFER)]
    set net $port_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set inst [odb::dbInst_create $block $master top_clock_delay_$stage]
      $inst setLocation [expr {[$port_box xMin] + 2000}] [expr {[$port_box yMax] + 1000 + 270 * $stage}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block top_clock_delay_${stage}_net]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
  }
  proc remove_chain {stages loads port_net} {
    set block [ord::get_db_block]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $port_net
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      odb::dbInst_destroy [$block findInst top_clock_delay_$stage]
      odb::dbNet_destroy [$block findNet top_clock_delay_${stage}_net]
    }
  }
  set target [expr {$port_arrival + $trunk_delay + $partition_mean}]
  set probe 4
  delay_chain $probe $loads $port_net $port_box
  set stage_delay [expr {([top_mean] - $top_mean) / $probe}]
  remove_chain $probe $loads $port_net
  set delay_stages [expr {max(1, round(($target - $top_mean) / $stage_delay))}]
  delay_chain $delay_stages $loads $port_net $port_box
  set chained_mean [top_mean]
  set correction [expr {round(($target - $chained_mean) / $stage_delay)}]
  if {$correction != 0} {
    remove_chain $delay_stages $loads $port_net
    set delay_stages [expr {max(1, $delay_stages + $correction)}]
    delay_chain $delay_stages $loads $port_net $port_box
  }
  set top_mean [top_mean]
  puts [format "partition_trunk_tap.tcl: %d delay stages of %.1f ps ahead of the top's tree (%d loads of the port)" \
    $delay_stages $stage_delay [llength $loads]]
  set wanted [expr {$top_mean - $partition_mean - $trunk_delay}]
}
set choice [list [expr {abs($port_arrival - $wanted)}] $port_net $port_arrival 0.0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] ||
        [string match partition_clock_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {double(abs([$box xMin] - $root_x) + abs([$box yMin] - $root_y)) / $dbu}]
    if {$distance > $::env(PARTITION_TRUNK_TAP_REACH_UM)} {
      continue
    }
    set arrival [rising_arrival [$inst getName]/Y]
    if {$arrival ne {} && abs($arrival - $wanted) < [lindex $choice 0]} {
      set choice [list [expr {abs($arrival - $wanted)}] $net $arrival $distance]
    }
  }
}
lassign $choice error net arrival distance
$root_input disconnect
$root_input connect $net
# On a tree buffer's net the feed stands beside the trunk's root instead
if {$net ne $port_net} {
  $feed setLocation [expr {$root_x - 2000}] $root_y
}
estimate_parasitics -placement
set top_mean [top_mean]

puts [format "partition_trunk_tap.tcl: trunk %.1f ps (spread %.1f ps over the pins), top registers' mean %.1f ps,\
  partition's mean %.1f ps: tap wanted at %.1f ps, took %s at %.1f ps, %.1f um from the root" \
  $trunk_delay $trunk_spread $top_mean $partition_mean $wanted [$net getName] $arrival $distance]
foreach pin $partition_pins {
  set pin_arrival [rising_arrival $pin]
  puts [format "  %-16s pin %6.1f ps, registers at about %6.1f ps" $pin $pin_arrival [expr {$pin_arrival + $partition_mean}]]
}
