# Pin placement procs shared by the partition and the top

# Port names in the order of the synthesized netlist's module header
proc port_declaration_order {} {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set text [read $netlist]
  close $netlist
  if {![regexp "module\\s+$::env(DESIGN_NAME)\\s*\\((\[^)\]*)\\)" $text -> header]} {
    error "port_declaration_order: no module $::env(DESIGN_NAME) in 1_2_yosys.v"
  }
  return [lmap port [split $header ","] { string trim $port " \n\\" }]
}

# Ports whose names match any pattern, in declaration order, bus bits ascending
proc ports_in_order {patterns} {
  set rank {}
  set index 0
  foreach port [port_declaration_order] {
    dict set rank $port [incr index]
  }
  set buses {}
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set base $name
    regexp {^(.*)\[[0-9]+\]$} $name -> base
    if {![dict exists $rank $base]} {
      error "ports_in_order: $base is not in the module header"
    }
    lappend bterms [list [dict get $rank $base] $name]
  }
  foreach entry [lsort -integer -index 0 $bterms] {
    set name [lindex $entry 1]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    set bit -1
    set base $name
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    dict lappend buses $base [list $bit $name]
  }
  set names {}
  dict for {base bits} $buses {
    foreach entry [lsort -integer -index 0 $bits] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Track centres of a layer across the die, in microns
proc layer_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  return [lmap track $tracks { expr {double($track) / $dbu} }]
}

# Nearest free track to each wanted position, keeping the given order
proc snap_to_tracks {positions tracks} {
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set last [expr {[llength $tracks] - 1}]
  set used {}
  set snapped {}
  foreach position $positions {
    set index [expr {max(0, min($last, round(($position - $first) / $pitch)))}]
    while {[dict exists $used $index]} {
      incr index [expr {$position >= [lindex $tracks $index] ? 1 : -1}]
      if {$index < 0 || $index > $last} {
        error "snap_to_tracks: no free track near $position"
      }
    }
    dict set used $index 1
    lappend snapped [lindex $tracks $index]
  }
  return $snapped
}

# One pin on the die edge at a position along that edge
proc place_edge_pin {name edge layer_name position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {4 * $width + 0.1}]
  switch $edge {
    west  { set location [list [expr {double([$die xMin]) / $dbu}] $position]; set size [list $length $width] }
    east  { set location [list [expr {double([$die xMax]) / $dbu}] $position]; set size [list $length $width] }
    south { set location [list $position [expr {double([$die yMin]) / $dbu}]]; set size [list $width $length] }
    north { set location [list $position [expr {double([$die yMax]) / $dbu}]]; set size [list $width $length] }
    default { error "place_edge_pin: unknown edge $edge" }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

# Pins in list order, evenly between two positions on an edge; west and east run north to south
proc place_edge_pins {names edge layer_name from to} {
  set count [llength $names]
  if {$count == 0} {
    error "place_edge_pins: no pins for the $edge edge"
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    if {$edge in {west east}} {
      lappend positions [expr {$to - $index * $step}]
    } else {
      lappend positions [expr {$from + $index * $step}]
    }
  }
  foreach name $names position [snap_to_tracks $positions [layer_tracks $layer_name]] {
    place_edge_pin $name $edge $layer_name $position
  }
}

# Every port must have been placed by the level's script
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pins not placed: [join [lrange $missing 0 19] { }]"
  }
}
