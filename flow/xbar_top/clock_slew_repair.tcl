# CLOCK-PATH SLEW ON THE PLACEMENT ESTIMATE
# Sourced by partition_trunk_tap.tcl, once the macro gates and far sinks hang on the
# tree and before the trunk is balanced to it. The tree builder holds its wires to no
# clock slew limit, and the register-file gates load the tree nets that they hang on:
# on the built tree a level-2 buffer drove 17 loads, eight of them gates, with 103 ps at
# its output, and clock inputs reached 126 ps at SS on the placement estimate, over the
# SDC's 90 ps clock-path limit. The inputs of a clock net that are over
# CLOCK_SLEW_REPAIR_PS at a loaded corner move, in groups of at most four neighbours,
# behind a buffer each (CLOCK_SLEW_REPAIR_BUFFER) halfway between the net's driver and
# the group's centroid: that splits the wire and the load that cause the slew. A net
# waits for the next round while its driver's own input is over, since that slew comes
# from further up. The bar sits under the SDC's limit by what extraction adds to the
# estimate.
source $::env(FLOW_LIB_DIR)/eco_procs.tcl

proc input_slew_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return [get_property [get_pins [$iterm getName]] slew_max]
    }
  }
  return 0.0
}

# Groups of at most size sinks: the sink farthest from the driver's box with its nearest
# neighbours, until none is left
proc sink_groups {sinks from size} {
  set groups {}
  set left {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend left [list $sink [$box xMin] [$box yMin]]
  }
  while {[llength $left]} {
    set far {}
    set far_distance -1
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - [$from xMin]) + abs([lindex $entry 2] - [$from yMin])}]
      if {$distance > $far_distance} {
        set far $entry
        set far_distance $distance
      }
    }
    set near {}
    foreach entry $left {
      lappend near [list [expr {abs([lindex $entry 1] - [lindex $far 1]) + abs([lindex $entry 2] - [lindex $far 2])}] $entry]
    }
    set near [lrange [lsort -integer -index 0 $near] 0 [expr {$size - 1}]]
    set group {}
    foreach item $near {
      lappend group [lindex $item 1 0]
      set index [lsearch -exact $left [lindex $item 1]]
      set left [lreplace $left $index $index]
    }
    lappend groups $group
  }
  return $groups
}

set repair_limit $::env(CLOCK_SLEW_REPAIR_PS)
set repair_buffer $::env(CLOCK_SLEW_REPAIR_BUFFER)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set split 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set sinks {}
  foreach entry [clock_path_slews $repair_limit] {
    lassign $entry iterm slew
    dict lappend sinks [[$iterm getNet] getName] $iterm
  }
  puts "clock_slew_repair.tcl: round $round, [dict size $sinks] clock nets with inputs over $repair_limit ps"
  if {![dict size $sinks]} {
    break
  }
  set done 0
  dict for {name over} $sinks {
    set net [[ord::get_db_block] findNet $name]
    set driver [net_driver $net]
    if {$driver ne {}} {
      if {[input_slew_of [$driver getInst]] > $repair_limit} {
        continue
      }
      set from [[$driver getInst] getBBox]
    } elseif {[llength [$net getBTerms]]} {
      set from [[lindex [$net getBTerms] 0] getBBox]
    } else {
      error "clock_slew_repair.tcl: clock net $name has no driver"
    }
    foreach group [sink_groups $over $from 4] {
      set x 0
      set y 0
      set loads {}
      foreach sink $group {
        set box [[$sink getInst] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
        lappend loads [get_pins [$sink getName]]
      }
      set x [expr {($x / [llength $group] + [$from xMin]) / 2.0 / $dbu}]
      set y [expr {($y / [llength $group] + [$from yMin]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $repair_buffer -net [get_nets $name] -load_pins $loads \
        -location [list $x $y] -buffer_name clock_slew_split_$split
      [[lindex $group 0] getNet] setSigType CLOCK
      incr split
    }
    incr done
  }
  puts "clock_slew_repair.tcl: round $round, $done nets split"
  if {!$done} {
    error "clock_slew_repair.tcl: every net over the bar waits on its driver's input"
  }
}
estimate_parasitics -placement
set left [clock_path_slews $repair_limit]
puts "clock_slew_repair.tcl: $split buffers, [llength $left] clock inputs still over $repair_limit ps on the estimate"
foreach entry [lrange [lsort -real -decreasing -index 1 $left] 0 9] {
  puts [format "  %s %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
}
