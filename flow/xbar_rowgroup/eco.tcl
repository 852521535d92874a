# ECO ON THE ROUTED PARTITION
# Reads the base variant's routed database (eco_input.odb) and its extraction, and
# writes 6_1_fill.odb of the eco variant. The ECO_* thresholds sit a little inside
# sign-off's bars.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/odb_procs.tcl
source $::env(FLOW_LIB_DIR)/eco_procs.tcl
load_design eco_input.odb eco_input.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Sign-off's own extraction, one file a corner
foreach {corner name} {slow SS typ TT fast FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}

set clock_slew_limit [expr {$::env(ECO_CLOCK_SLEW_PS) * 1e-12}]
set port_skew_limit [expr {$::env(ECO_PORT_SKEW_PS) * 1e-12}]

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [net_driver $net]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return {}
}

# Registers that a port reaches or that reach a port, the clock aside
set port_registers {}
set data_inputs {}
foreach port [get_ports [all_inputs]] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend data_inputs $port
  }
}
foreach cell [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
puts "eco.tcl: [dict size $port_registers] port registers"

proc clock_slews {limit} {
  set found {}
  sta::set_cmd_scene [sta::find_scene typ]
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew > $limit} {
      lappend found [list $iterm $slew]
    }
  }
  sta::set_cmd_scene [sta::find_scene slow]
  return $found
}

# Every edit from here on is routed again by the incremental global route
remove_fillers
global_route -start_incremental

# LATE PORT REGISTERS
# A port register later than the bar at the slow corner has its clock driver (leaf
# buffer or clock gate) moved one level up the tree, past the buffer that feeds it.
set touched {}
set moved {}
lassign [::clock_arrival::measure clk] name pins means
set mean [dict get $means slow]
dict for {pin corners} $pins {
  set register [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $port_registers $register] || ![dict exists $corners slow]} {
    continue
  }
  set late [expr {[dict get $corners slow] - $mean}]
  if {abs($late) <= $port_skew_limit} {
    continue
  }
  set driver [driver_of [sta::sta_to_db_pin $pin]]
  set input [expr {$driver eq {} ? {} : [input_of [$driver getInst]]}]
  set feeder [expr {$input eq {} ? {} : [driver_of $input]}]
  # An early port register gets a buffer of its own ahead of its clock pin
  # (ECO_PORT_DELAY_BUFFER): with SLVT tree buffers two gated port registers came
  # 52.4 ps before the mean at SS (release-7)
  if {$late < 0 && [info exists ::env(ECO_PORT_DELAY_BUFFER)] && $::env(ECO_PORT_DELAY_BUFFER) ne ""} {
    set clock_net [get_nets -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    dict set touched [[$iterm getNet] getName] 1
    set box [[$iterm getInst] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set name [format "eco_port_delay_%d" [dict size $moved]]
    insert_buffer -buffer_cell $::env(ECO_PORT_DELAY_BUFFER) -net $clock_net -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] -buffer_name $name
    [$iterm getNet] setSigType CLOCK
    dict set moved $name 1
    puts [format "eco.tcl: %s (%s) ahead of port register %s, %.1f ps before the mean at SS" \
      $name $::env(ECO_PORT_DELAY_BUFFER) [get_full_name $pin] [expr {-$late * 1e12}]]
    continue
  }
  if {$late < 0 || $feeder eq {} || ![regexp {^BUF} [[[$feeder getInst] getMaster] getName]] ||
      [dict exists $moved [[$driver getInst] getName]]} {
    puts [format "eco.tcl: port register %s %.1f ps from the mean at SS, not mended" [get_full_name $pin] [expr {$late * 1e12}]]
    continue
  }
  set upper [input_of [$feeder getInst]]
  dict set touched [[$input getNet] getName] 1
  dict set touched [[$upper getNet] getName] 1
  $input disconnect
  $input connect [$upper getNet]
  dict set moved [[$driver getInst] getName] 1
  puts [format "eco.tcl: %s moved from %s to %s (port register %s %.1f ps after the mean at SS)" \
    [[$driver getInst] getName] [[$feeder getInst] getName] [[$upper getNet] getName] [get_full_name $pin] [expr {$late * 1e12}]]
  # A feeder left without loads goes
  set feeder_net [[$feeder getInst] findITerm Y]
  if {[llength [[$feeder_net getNet] getITerms]] == 1} {
    set orphan [$feeder getInst]
    set orphan_net [$feeder_net getNet]
    dict unset touched [$orphan_net getName]
    puts "eco.tcl: [$orphan getName] drives nothing now and is removed"
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $orphan_net
  }
}

# CLOCK SLEW
# The sinks of a driver that are over the bar at the typical corner, and (with
# ECO_CLOCK_PATH_SLEW_PS set) the clock network's other inputs over that clock-path bar
# at any corner, move to a copy of that driver (buffer, or clock gate with the same
# enables) placed at their centroid.
proc clock_sinks_over {limit} {
  set found [clock_slews $limit]
  if {[info exists ::env(ECO_CLOCK_PATH_SLEW_PS)]} {
    set seen {}
    foreach entry $found {
      dict set seen [[lindex $entry 0] getName] 1
    }
    foreach entry [clock_path_slews $::env(ECO_CLOCK_PATH_SLEW_PS)] {
      if {![dict exists $seen [[lindex $entry 0] getName]]} {
        puts [format "eco.tcl: clock pin %s %.1f ps, over the clock-path bar of %s ps" \
          [[lindex $entry 0] getName] [lindex $entry 1] $::env(ECO_CLOCK_PATH_SLEW_PS)]
        lappend found [list [lindex $entry 0] [expr {[lindex $entry 1] * 1e-12}]]
      }
    }
  }
  return $found
}
set clones 0
for {set round 1} {$round <= 2} {incr round} {
  set groups {}
  foreach entry [clock_sinks_over $clock_slew_limit] {
    lassign $entry iterm slew
    set driver [driver_of $iterm]
    if {$driver eq {}} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $iterm
  }
  puts "eco.tcl: round $round, [dict size $groups] clock drivers with sinks over [expr {$clock_slew_limit * 1e12}] ps at TT"
  if {![dict size $groups]} {
    break
  }
  dict for {name sinks} $groups {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp {^(BUF|ICG)} [$master getName]]} {
      puts "eco.tcl: $name ([$master getName]) is no buffer or clock gate; its sinks stay"
      continue
    }
    set x 0
    set y 0
    foreach sink $sinks {
      set box [[$sink getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set clone [odb::dbInst_create $block $master eco_clock_clone_$clones]
    $clone setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $clone setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block eco_clock_clone_${clones}_net]
    $net setSigType CLOCK
    foreach iterm [$clone getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set touched [[[lindex $sinks 0] getNet] getName] 1
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    puts "eco.tcl:   eco_clock_clone_$clones of $name ([$master getName]) takes [llength $sinks] sinks"
    incr clones
  }
}
foreach entry [clock_sinks_over $clock_slew_limit] {
  lassign $entry iterm slew
  puts [format "eco.tcl: still over: %s %.1f ps (new nets without wire)" [$iterm getName] [expr {$slew * 1e12}]]
}

# DATA SLEWS
# repair_design against the SDC's max_transition, less ECO_SLEW_MARGIN percent, on
# placement parasitics. With only the extraction loaded it sized the nets that it
# changed on wire-load models (EST-0027) and lost setup and hold (eco-1). The global
# router skips nets that are already routed, so it gives no estimate here (EST-0005).
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set before {}
foreach inst [$block getInsts] {
  if {[string match eco_clock_clone_* [$inst getName]] || [string match eco_port_delay_* [$inst getName]]} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# HOLD
# The moved clock drivers and the copies shift some registers' clocks
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

# LEGALISATION
# Cells that the ECO left alone are locked, so only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED" &&
      [lindex [dict get $before $name] 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco.tcl: [dict size $changed] new or resized cells"

# The nets of every new or resized cell, and every net whose pins changed, are routed again
set nets {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [dict keys $touched] {
  dict set nets $name [$block findNet $name]
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco.tcl: [dict size $nets] nets to route again"
global_route -end_incremental
# ECO_REROUTE_ALL: every signal net loses its wires and the router routes the block again
# from the global route's guides, as in the top's rounds (flow/lib/eco_targeted.tcl).
# release-7's third start stopped the incremental router with DRT-1231 on the SI pin of
# a flop that the round did not touch.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  puts "eco.tcl: every signal net is routed again ([clear_signal_wires $block] nets lose their wires)"
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
