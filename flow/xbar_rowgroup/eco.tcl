# MACRO CLOCK TAPS
# Each macro clock gate goes back on the clock tree net whose driver, plus an estimate of
# the wire and the gate, lands the macro pin MACRO_CLOCK_LEAD_PS ahead of the mean
# arrival at the registers that drive that macro's pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(MACRO_CLOCK_LEAD_PS)

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend taps [list $net [$iterm getInst]]
    }
  }
}
if {![llength $taps]} {
  error "eco.tcl: no clock tree buffers"
}

estimate_parasitics -placement
set report {}
foreach entry $::macro_clock_gates {
  lassign $entry gate_name clock_name macro pin
  set gate [$block findInst $gate_name]
  set pins [expr {$pin eq "rclk" ? {ren_in raddr_in} : {wen_in waddr_in wdata_in}}]
  set arrivals {}
  foreach register [macro_pin_registers $macro $pins] {
    set arrival [clock_arrival "$register/CLK"]
    if {$arrival ne {}} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "eco.tcl: no clocked register drives $macro $pins"
  }
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$registers - $lead}]

  # Pick the tap whose arrival, plus the gate and the wire to it, meets the target;
  # measure, correct the gate's delay from the measurement and pick again.
  set gate_x [[$gate getBBox] xMin]
  set gate_y [[$gate getBBox] yMin]
  set candidates {}
  foreach tap $taps {
    lassign $tap net buffer
    set arrival [clock_arrival "[$buffer getName]/Y"]
    if {$arrival eq {}} {
      continue
    }
    set box [$buffer getBBox]
    set distance [expr {double(abs([$box xMin] - $gate_x) + abs([$box yMin] - $gate_y)) / $dbu}]
    lappend candidates [list $net $arrival $distance]
  }
  set clock [$gate findITerm CLK]
  set gate_delay 25.0
  set best {}
  for {set round 0} {$round < 4} {incr round} {
    set choice {}
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      # About 0.5 ps a micron of clock wire at the slow corner
      set error [expr {abs($arrival + $gate_delay + 0.5 * $distance - $target)}]
      if {$choice eq {} || $error < [lindex $choice 0]} {
        set choice [list $error $net $arrival $distance]
      }
    }
    lassign $choice error net arrival distance
    $clock connect $net
    estimate_parasitics -placement
    set measured [clock_arrival "$macro/$pin"]
    $clock disconnect
    if {$best eq {} || abs($measured - $target) < abs([lindex $best 0] - $target)} {
      set best [list $measured $net]
    }
    if {abs($measured - $target) < 10.0} {
      break
    }
    set gate_delay [expr {$measured - $arrival - 0.5 * $distance}]
  }
  lassign $best measured net
  $clock connect $net
  lappend report [format "%-55s %s  registers %6.1f  macro %6.1f  lead %5.1f ps" \
    $macro $pin $registers $measured [expr {$registers - $measured}]]
}
estimate_parasitics -placement
puts "eco.tcl: macro clock taps"
foreach line $report {
  puts "  $line"
}

# TIMING REPAIR AGAINST THE BUILT TREE
# The port budgets count from the mean register arrival, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(ROWGROUP_SDC)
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
puts "eco.tcl: $hold_buffers hold buffers"
report_worst_slack -max
report_worst_slack -min
