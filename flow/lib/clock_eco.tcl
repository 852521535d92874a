# MACRO CLOCK TAPS
# Each macro clock gate goes back on the clock tree net whose driver, plus an estimate of
# the wire and the gate, lands the macro pin MACRO_CLOCK_LEAD_PS ahead of the mean
# arrival at the registers that drive that macro's pins.
source $::env(FLOW_LIB_DIR)/odb_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(MACRO_CLOCK_LEAD_PS)

# The input net of a buffer or inverter, or {}
proc cell_input {inst} {
  set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  return [expr {$input eq "NULL" ? {} : $input}]
}

# The port that a clock net comes from through buffers and inverters, or {} if a gate or
# another cell lies between (or 32 cells do)
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq {} || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [cell_input [$driver getInst]]
    if {$net eq {}} {
      return {}
    }
  }
  return {}
}

# Buffers of a level's own trunk (MACRO_CLOCK_TAP_EXCLUDE, a pattern) are no taps
set tap_exclude [expr {[info exists ::env(MACRO_CLOCK_TAP_EXCLUDE)] && $::env(MACRO_CLOCK_TAP_EXCLUDE) ne "" ?
                       $::env(MACRO_CLOCK_TAP_EXCLUDE) : "\0"}]
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq {}} {
    continue
  }
  # Taps are the outputs of tree buffers that no clock gate feeds: their input comes from
  # a clock port through buffers and inverters alone
  set buffer [$driver getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]] || [string match $tap_exclude [$buffer getName]]} {
    continue
  }
  set input [cell_input $buffer]
  set root [expr {$input eq {} ? {} : [clock_root $input]}]
  if {$root ne {}} {
    lappend taps [list $net $buffer $root]
  }
}
if {![llength $taps]} {
  error "clock_eco.tcl: no clock tree buffers"
}

# Every gate is placed on its predicted tap, the arrivals are measured once, and each
# gate that misses its target by more than 10 ps moves once, with its measured delay.
estimate_parasitics -placement
set tap_arrivals {}
foreach tap $taps {
  lassign $tap net buffer root
  set arrival [clock_arrival "[$buffer getName]/Y"]
  if {$arrival ne {}} {
    set box [$buffer getBBox]
    lappend tap_arrivals [list $net $arrival [$box xMin] [$box yMin] $root]
  }
}

# A tap beyond MACRO_CLOCK_TAP_REACH_UM (when set) is taken only if none lies within it:
# at the top, a gate hung 160 um from a level-2 tap arrived 170 ps late, since that wire
# is far slower than the estimate and loads the tap's own branch.
set tap_reach [expr {[info exists ::env(MACRO_CLOCK_TAP_REACH_UM)] && $::env(MACRO_CLOCK_TAP_REACH_UM) ne "" ?
                     $::env(MACRO_CLOCK_TAP_REACH_UM) : 1e9}]
# Only a tap of the gate's own clock serves: at the top, release-9's first build hung
# two queues' register-file gates on leaves of the tck tree, whose arrival the estimate
# took for the nearest to their target.
proc best_tap {tap_arrivals gate target gate_delay dbu reach root} {
  set gate_x [[$gate getBBox] xMin]
  set gate_y [[$gate getBBox] yMin]
  set choice {}
  set near {}
  foreach tap $tap_arrivals {
    lassign $tap net arrival x y tap_root
    if {$tap_root ne $root} {
      continue
    }
    # About 0.5 ps a micron of clock wire at the slow corner
    set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    set error [expr {abs($arrival + $gate_delay + 0.5 * $distance - $target)}]
    if {$choice eq {} || $error < [lindex $choice 0]} {
      set choice [list $error $net $arrival $distance]
    }
    if {$distance <= $reach && ($near eq {} || $error < [lindex $near 0])} {
      set near [list $error $net $arrival $distance]
    }
  }
  if {$near ne {}} {
    set choice $near
  }
  if {$choice eq {}} {
    error "clock_eco.tcl: no tap of clock $root for [$gate getName]"
  }
  return [lrange $choice 1 end]
}

set gates {}
foreach entry $::macro_clock_gates {
  lassign $entry gate_name clock_name macro pin
  set gate [$block findInst $gate_name]
  set clock_net [$block findNet $clock_name]
  set root [expr {$clock_net eq "NULL" ? {} : [clock_root $clock_net]}]
  if {$root eq {}} {
    error "clock_eco.tcl: $gate_name was clocked by $clock_name, which no clock port drives through buffers"
  }
  set pins [expr {$pin eq "rclk" ? {ren_in raddr_in} : {wen_in waddr_in wdata_in}}]
  set arrivals {}
  foreach register [macro_pin_registers $macro $pins] {
    set arrival [clock_arrival "$register/CLK"]
    if {$arrival ne {}} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "clock_eco.tcl: no clocked register drives $macro $pins"
  }
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$registers - $lead}]
  lassign [best_tap $tap_arrivals $gate $target 25.0 $dbu $tap_reach $root] net arrival distance
  [$gate findITerm CLK] connect $net
  lappend gates [list $gate $macro $pin $registers $target $arrival $distance $root]
}

estimate_parasitics -placement
set moved 0
foreach entry $gates {
  lassign $entry gate macro pin registers target arrival distance root
  set measured [clock_arrival "$macro/$pin"]
  if {abs($measured - $target) > 10.0} {
    set gate_delay [expr {$measured - $arrival - 0.5 * $distance}]
    lassign [best_tap $tap_arrivals $gate $target $gate_delay $dbu $tap_reach $root] net
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect $net
    incr moved
  }
}
if {$moved} {
  estimate_parasitics -placement
}

puts "clock_eco.tcl: macro clock taps ($moved moved once)"
foreach entry $gates {
  lassign $entry gate macro pin registers
  set measured [clock_arrival "$macro/$pin"]
  puts [format "  %-45s %s  registers %6.1f  macro %6.1f  lead %5.1f ps" \
    $macro $pin $registers $measured [expr {$registers - $measured}]]
}

# FAR CLOCK SINKS
# Registers farther than CLOCK_SINK_REACH_UM (when set) from their tree buffer move to
# a copy of that buffer at their centroid. The tree builder left the top's reset
# synchronizer, at the die's south edge, 73 um from its leaf buffer, over the clock
# slew limit (top-whole-1).
if {[info exists ::env(CLOCK_SINK_REACH_UM)] && $::env(CLOCK_SINK_REACH_UM) ne ""} {
  set reach [expr {$::env(CLOCK_SINK_REACH_UM) * $dbu}]
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      continue
    }
    set driver [$driver getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]] || [string match $tap_exclude [$driver getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          ![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $reach} {
        lappend far $sink
        incr x $sink_x
        incr y $sink_y
      }
    }
    if {![llength $far]} {
      continue
    }
    set name "clock_reach_$copies"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
      $sink disconnect
      $sink connect $copy_net
    }
    $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $copy setPlacementStatus PLACED
    puts "clock_eco.tcl: $name ([[$driver getMaster] getName]) takes [llength $far] sinks of [$driver getName] beyond $::env(CLOCK_SINK_REACH_UM) um"
    incr copies
  }
  if {$copies} {
    estimate_parasitics -placement
  }
}

# A level's own trunk for its hardened blocks, hung once the macro gates and the far
# sinks load the tree: hung before them, the top's registers came 40 ps after the
# partitions' at SS (post-1.0-grt).
if {[info exists ::env(CLOCK_TRUNK_TCL)] && $::env(CLOCK_TRUNK_TCL) ne ""} {
  source $::env(CLOCK_TRUNK_TCL)
}

# SCAN CHAIN ORDER BY CLOCK ARRIVAL
if {[info exists ::env(SCAN_REORDER_TCL)] && $::env(SCAN_REORDER_TCL) ne ""} {
  source $::env(SCAN_REORDER_TCL)
}

# CLOCK BUFFERS BY THE SUPPLY STACKS (when CLOCK_STACK_REACH_UM is set), once the tree
# has all its buffers and before timing repair
if {[info exists ::env(CLOCK_STACK_REACH_UM)] && $::env(CLOCK_STACK_REACH_UM) ne ""} {
  source $::env(FLOW_LIB_DIR)/clock_supply_stacks.tcl
}

# TIMING REPAIR AGAINST THE BUILT TREE
# The port budgets count from the mean register arrival, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "clock_eco.tcl: $hold_buffers hold buffers"
report_worst_slack -max
report_worst_slack -min
