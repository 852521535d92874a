# TARGETED ECO ON A ROUTED DATABASE
# Times are in ps, as in the SDC. Reads a routed database (eco_input.odb of this variant) and sign-off's extraction of
# it, one SPEF a corner, and mends only what that extraction shows:
#   - setup (ECO_SETUP_MARGIN_PS set): cells on failing paths move to the SLVT flavour
#     of the same cell, which has the same footprint and pins, so no wire changes;
#   - hold (ECO_HOLD_MARGIN_PS set): repair_timing -hold on the extraction;
#   - slew and capacitance: the nets over sign-off's limits at any corner are repaired
#     by repair_design on placement parasitics, with every other net held by dont_touch,
#     so that its margins (ECO_SLEW_MARGIN, ECO_CAP_MARGIN) and its wire-length bound
#     (ECO_MAX_WIRE_UM) reach these nets only.
# Only new and resized cells move, and only their nets are routed again. Writes
# 6_1_fill.odb of this variant.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/odb_procs.tcl
source $::env(FLOW_LIB_DIR)/eco_procs.tcl
load_design eco_input.odb eco_input.sdc
set block [ord::get_db_block]

# Setup is judged in sign-off's functional mode; hold, slew and capacitance in the
# flow's own mode, which leaves the scan and test enables free and so times shift too
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(FLOW_SDC)
foreach {corner name} {slow SS typ TT fast FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}

# New buffers are named after the round (ECO_NAME_PREFIX, eco by default), so that a
# second round on an ECO's result makes no name that the first one took
set prefix [expr {[info exists ::env(ECO_NAME_PREFIX)] ? $::env(ECO_NAME_PREFIX) : "eco"}]

proc eco_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

proc nets_of {names} {
  set nets {}
  foreach name $names {
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "eco: no pin or port $name"
    }
    if {![llength $net]} {
      error "eco: no net on $name"
    }
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}

eco_state "sign-off's extraction, before, functional mode"

# Every edit from here on is routed again by the incremental global route
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# DEAD BUFFERS
# Buffers that drive no pin or port (left by an earlier round) go, and the nets that fed
# them are routed again. The clock tree's dummy loads (clkload*) stay.
set touched {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    continue
  }
  set input [$inst findITerm A]
  set feeder [$input getNet]
  if {$feeder ne "NULL"} {
    dict set touched [$feeder getName] 1
  }
  puts "eco: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# SETUP BY FLAVOUR
# Each LVT or RVT cell on a path under the margin takes the SLVT flavour, in rounds,
# until no such path is left or none has a cell left to swap.
if {[info exists ::env(ECO_SETUP_MARGIN_PS)]} {
  set margin $::env(ECO_SETUP_MARGIN_PS)
  set swapped 0
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    puts [format "eco: round %d, %d endpoints under %.1f ps, worst %.1f ps at %s from %s" $round [llength $ends] $margin \
      [get_property [lindex $ends 0] slack] [get_full_name [get_property [lindex $ends 0] endpoint]] \
      [get_full_name [get_property [lindex $ends 0] startpoint]]]
    set changed 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        if {[swap_to_slvt [$pin instance]] ne {}} {
          incr changed
        }
      }
    }
    incr swapped $changed
    if {!$changed} {
      break
    }
  }
  puts "eco: $swapped cells moved to SLVT for setup"
}

# FLOW MODE
unset ::SIGNOFF_MODE
foreach port {scan_en test_mode mbist_en} {
  if {[llength [get_ports -quiet $port]]} {
    unset_case_analysis [get_ports $port]
  }
}
source $::env(FLOW_SDC)
eco_state "flow mode"
set violators [dict keys [eco_violators electrical -max_slew -max_capacitance]]
set targets [nets_of $violators]
puts "eco: [llength $violators] pins or ports over a slew or capacitance limit, on [llength $targets] nets"

# SLEW ON CLOCK NETS
# repair_design leaves clock nets alone. A clock sink over the limit gets a buffer
# halfway between its driver and itself, which splits the wire that causes the slew
# and costs about as much delay as it saves on that wire. The sinks are those over a
# limit that report_check_types holds them to, and (ECO_CLOCK_PATH_SLEW_PS set) those
# over that clock-path bar, which sits inside the SDC's. The buffers go in ahead of the
# hold repair, which then sees the clocks that they shift.
set clock_targets {}
foreach name $violators {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    dict lappend clock_targets [$net getName] $iterm
  }
}
if {[info exists ::env(ECO_CLOCK_PATH_SLEW_PS)]} {
  set clock_path_over [clock_path_slews $::env(ECO_CLOCK_PATH_SLEW_PS)]
  foreach entry $clock_path_over {
    lassign $entry iterm slew
    set name [[$iterm getNet] getName]
    if {![dict exists $clock_targets $name] || $iterm ni [dict get $clock_targets $name]} {
      dict lappend clock_targets $name $iterm
    }
    puts [format "eco: clock pin %s %.1f ps, over the clock-path bar of %s ps" [$iterm getName] $slew \
      $::env(ECO_CLOCK_PATH_SLEW_PS)]
  }
  puts "eco: [llength $clock_path_over] clock pins over the clock-path bar"
}
set dbu [$block getDbUnitsPerMicron]
set split 0
dict for {name sinks} $clock_targets {
  set net [$block findNet $name]
  # A clock port's net is driven from the port's pin
  set driver [net_driver $net]
  if {$driver ne {}} {
    set from [[$driver getInst] getBBox]
  } elseif {[llength [$net getBTerms]]} {
    set from [[lindex [$net getBTerms] 0] getBBox]
  } else {
    error "eco: clock net $name has no driver"
  }
  set x 0
  set y 0
  set loads {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
    lappend loads [get_pins [$sink getName]]
  }
  set x [expr {($x / [llength $sinks] + [$from xMin]) / 2.0 / $dbu}]
  set y [expr {($y / [llength $sinks] + [$from yMin]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets $name] -load_pins $loads \
    -location [list $x $y] -buffer_name ${prefix}_clock_split_$split
  [[lindex $sinks 0] getNet] setSigType CLOCK
  incr split
  puts [format "eco: clock net %s, %d sinks over the limit, buffer at (%.1f, %.1f)" $name [llength $sinks] $x $y]
  set targets [lsearch -all -inline -not -exact $targets $name]
}

# HOLD
if {[info exists ::env(ECO_HOLD_MARGIN_PS)]} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
}
eco_state "after setup and hold, on the extraction (new nets without wire)"

# LONG NETS ALONG THEIR ROUTES
# A two-pin target net longer than ECO_ROUTE_STEP_UM along its routed wires gets a chain
# of buffers on that route, one a step or less apart. repair_design puts its buffers on
# the straight line between the pins, which at the top runs over the partitions, while
# the wire goes round them: 407 um of route for 220 um between the pins (top-eco-1).
proc pin_location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc load_net {load} {
  set net [$load getNet]
  set found [get_nets -quiet [$net getName]]
  if {![llength $found]} {
    error "eco: no timing net for [$net getName]"
  }
  return $found
}

if {[info exists ::env(ECO_ROUTE_STEP_UM)] && [llength $targets]} {
  set step $::env(ECO_ROUTE_STEP_UM)
  set list_file [file join $::env(RESULTS_DIR) eco_route_nets.txt]
  set path_file [file join $::env(RESULTS_DIR) eco_route_paths.txt]
  set two_pin {}
  foreach name $targets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no database net for $name"
    }
    set terminals [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terminals] == 2 && [$net getSigType] ne "CLOCK"} {
      dict set two_pin [$net getName] $name
    }
  }
  set stream [open $list_file w]
  puts $stream [join [dict keys $two_pin] "\n"]
  close $stream
  exec python3 $::env(FLOW_LIB_DIR)/route_paths.py $::env(RESULTS_DIR)/eco_input.def $list_file $path_file

  set stream [open $path_file]
  set routed 0
  set chained 0
  foreach line [split [string trim [read $stream]] "\n"] {
    # Fields by white space: read as a Tcl list, a name's DEF escapes (\[) were lost and
    # the name was not found (release-4's top)
    set fields [regexp -all -inline {\S+} $line]
    set name [lindex $fields 0]
    set points {}
    foreach {x y} [lrange $fields 1 end] {
      lappend points [list $x $y]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no database net for $name in the route paths"
    }
    set driver [net_driver $net]
    set load {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        set load $bterm
      }
    }
    if {$driver eq {} || $load eq {}} {
      error "eco: $name has no driver or no load"
    }

    # Points from the driver's end, and the length along them
    lassign [pin_location $driver] driver_x driver_y
    set driver_um [list [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}]]
    lassign [lindex $points 0] first_x first_y
    lassign [lindex $points end] last_x last_y
    if {abs($last_x - [lindex $driver_um 0]) + abs($last_y - [lindex $driver_um 1]) <
        abs($first_x - [lindex $driver_um 0]) + abs($first_y - [lindex $driver_um 1])} {
      set points [lreverse $points]
    }
    set length 0.0
    set along {0.0}
    for {set index 1} {$index < [llength $points]} {incr index} {
      lassign [lindex $points [expr {$index - 1}]] x0 y0
      lassign [lindex $points $index] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      lappend along $length
    }
    if {$length <= $step} {
      continue
    }

    # One buffer at each step's end, from the driver on, each taking the load's net
    set count [expr {int(ceil($length / $step)) - 1}]
    for {set number 1} {$number <= $count} {incr number} {
      set target [expr {$length * $number / ($count + 1)}]
      set index 1
      while {[lindex $along $index] < $target} {
        incr index
      }
      lassign [lindex $points [expr {$index - 1}]] x0 y0
      lassign [lindex $points $index] x1 y1
      set share [expr {($target - [lindex $along [expr {$index - 1}]]) /
                       max(1e-9, [lindex $along $index] - [lindex $along [expr {$index - 1}]])}]
      set x [expr {$x0 + ($x1 - $x0) * $share}]
      set y [expr {$y0 + ($y1 - $y0) * $share}]
      insert_buffer -buffer_cell $::env(ECO_ROUTE_BUFFER) -net [load_net $load] -location [list $x $y] \
        -buffer_name ${prefix}_route_$chained
      incr chained
    }
    puts [format "eco: %s, %.0f um along its route, %d buffers" $name $length $count]
    set targets [lsearch -all -inline -not -exact $targets [dict get $two_pin $name]]
    incr routed
  }
  close $stream
  puts "eco: $routed nets buffered along their routes with $chained buffers"
}

# SLEW AND CAPACITANCE ON THE TARGETED NETS
if {[llength $targets]} {
  estimate_parasitics -placement
  set_dont_use $::env(DONT_USE_CELLS)
  set held {}
  foreach net [get_nets -hierarchical *] {
    if {[get_full_name $net] ni $targets} {
      lappend held $net
    }
  }
  set_dont_touch $held
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
    -max_wire_length $::env(ECO_MAX_WIRE_UM) -verbose
  unset_dont_touch $held
}

# LEGALISATION
# Cells that the ECO left alone are locked, so only new and resized cells move. A
# flavour swap keeps the footprint and needs no placement.
set changed {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    set old [lindex [dict get $before $name] 0]
    set new [[$inst getMaster] getName]
    if {[regsub {_(L|R|SL)$} $old {}] ne [regsub {_(L|R|SL)$} $new {}]} {
      dict set changed $name 1
    } else {
      dict set resized $name 1
    }
  }
  if {![dict exists $changed $name] && [$inst getPlacementStatus] eq "PLACED"} {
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
puts "eco: [dict size $changed] new or resized cells, [dict size $resized] flavour swaps in place"

# The nets of every new or resized cell, and of removed cells, are routed again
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
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
# ECO_REROUTE_ALL: every signal net loses its wires, and the router routes the block
# again from the global route's guides. The top's first ECO round of release-4 (514 new
# or resized cells, 732 nets) stopped the incremental router with DRT-1231 on a pin of
# an untouched net; a second detailed_route in the same session, with that net's wires
# removed, started from the stopped run's 1,831 violations and kept them all 64 passes.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  puts "eco: every signal net is routed again ([clear_signal_wires $block] nets lose their wires)"
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
