# Placed design and flow settings against the floorplan and scan targets of its level
# (CHECK_LEVEL partition or top). Every failure is printed; any failure exits 1.
source $::env(FLOW_LIB_DIR)/pins.tcl

set ::failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

set level $::env(CHECK_LEVEL)
switch $level {
  partition {
    set top_layer M6
    set edge_ports {west {in*} east {lnk* error*}}
    set rows 160
  }
  top {
    set top_layer M7
    set edge_ports {west {in* fabric_ready} east {out*}}
    set rows {}
  }
  default {
    error "floorplan_check: unknown level $level"
  }
}

# START UTILIZATION
# Cells and macros over the core, from the floorplan database before taps and repair
if {$level eq "partition"} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(CHECK_START_ODB)
  set start [[$start_db getChip] getBlock]
  set area 0.0
  foreach inst [$start getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
      set area [expr {$area + [microns $start [$master getWidth]] * [microns $start [$master getHeight]]}]
    }
  }
  set core [$start getCoreArea]
  set utilization [expr {100.0 * $area / ([microns $start [$core dx]] * [microns $start [$core dy]])}]
  set target $::env(ROWGROUP_TARGET_UTILIZATION)
  puts [format "start utilization %.1f%% (target %s%%)" $utilization $target]
  if {abs($utilization - $target) > 2.0} {
    fail [format "start utilization %.1f%% is not within 2 points of %s%%" $utilization $target]
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# ROUTING LAYERS
set allowed [[$tech findLayer $top_layer] getRoutingLevel]
set setting [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$setting eq "NULL" || [$setting getRoutingLevel] > $allowed} {
  fail "routing: MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is above $top_layer"
}
set stored [$block getMaxRoutingLayer]
if {$stored > $allowed} {
  fail "routing: the database allows signals up to routing level $stored, above $top_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $allowed} {
        fail "routing: [$net getName] has a wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# OUTLINE
if {$rows ne {}} {
  set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_rows [expr {[$core dy] / $site_height}]
  if {$core_rows != $rows || [$core dy] % $site_height} {
    fail "outline: the core is [microns $block [$core dy]] um tall, not $rows rows"
  }
}

# PINS
proc pin_side {block bterm} {
  set die [$block getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend sides west }
      if {[$box xMax] == [$die xMax]} { lappend sides east }
      if {[$box yMin] == [$die yMin]} { lappend sides south }
      if {[$box yMax] == [$die yMax]} { lappend sides north }
    }
  }
  return [lsort -unique $sides]
}

proc pin_position {bterm side} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$side in {west east}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set expected {}
dict for {side patterns} $edge_ports {
  foreach name [ports_in_order $patterns] {
    dict set expected $name $side
  }
}
set order {}
foreach name [ports_in_order *] {
  set bterm [$block findBTerm $name]
  set side [expr {[dict exists $expected $name] ? [dict get $expected $name] : "south"}]
  set found [pin_side $block $bterm]
  if {$found ne $side} {
    fail "pins: $name is on '$found', not on the $side edge"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $allowed} {
        fail "pins: $name is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
  dict lappend order $side [list $name [pin_position $bterm $side]]
}
# West and east pins run in port order from the north
foreach side {west east} {
  if {![dict exists $order $side]} {
    continue
  }
  set previous {}
  foreach entry [dict get $order $side] {
    lassign $entry name position
    if {$previous ne {} && $position >= [lindex $previous 1]} {
      fail "pins: $name is not south of [lindex $previous 0] on the $side edge"
    }
    set previous $entry
  }
}

# MACROS
# Each macro's signal pins lie on one edge, and in front of that edge there is a logic
# column at least 10 um wide that no other macro enters.
proc macro_pin_edge {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      lappend edges west
    } elseif {[$pin xMax] == [$box xMax]} {
      lappend edges east
    } elseif {[$pin yMin] == [$box yMin]} {
      lappend edges south
    } elseif {[$pin yMax] == [$box yMax]} {
      lappend edges north
    } else {
      lappend edges inside
    }
  }
  return [lsort -unique $edges]
}

set dbu [$block getDbUnitsPerMicron]
set column [expr {10 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
if {$level eq "partition" && [llength $macros] != 8} {
  fail "macros: [llength $macros] register files, not 8"
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_rows {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set edge [macro_pin_edge $inst]
  if {[llength $edge] != 1 || $edge ni {west east}} {
    fail "macros: $name has its pins on '$edge'"
    continue
  }
  if {([$box yMin] - [$core yMin]) % $site_height} {
    fail "macros: $name is not on a row boundary"
  }
  dict set macro_rows [$box yMin] 1
  if {$edge eq "west"} {
    set front [list [expr {[$box xMin] - $column}] [$box xMin]]
  } else {
    set front [list [$box xMax] [expr {[$box xMax] + $column}]]
  }
  lassign $front left right
  if {$left < [$core xMin] || $right > [$core xMax]} {
    fail "macros: the pins of $name face the core edge, [$inst getOrient]"
    continue
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $right && $left < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      fail "macros: the pins of $name ([$inst getOrient]) face [$other getName] with no logic column between"
    }
  }
}
if {$level eq "partition" && [dict size $macro_rows] != 1} {
  fail "macros: the register files are not in one row"
}

# CHANNELS
# Between hardened partitions of the top, no channel is wider than 10 um
if {$level eq "top"} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      lappend blocks $inst
    }
  }
  foreach inst $blocks {
    set box [$inst getBBox]
    set nearest {}
    foreach other $blocks {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] < [$box yMax] ||
          [$other_box xMin] >= [$box xMax] || [$box xMin] >= [$other_box xMax]} {
        continue
      }
      set gap [expr {[$other_box yMin] - [$box yMax]}]
      if {$nearest eq {} || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest ne {} && $nearest > 10 * $dbu} {
      fail "channels: [microns $block $nearest] um above [$inst getName]"
    }
  }
}

# SCAN CHAINS
# Follow each chain from scan_in[k] through buffers and inverters to scan_out[k]
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chains: no scan_in\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last {}
  while 1 {
    set loads [chain_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lmap entry [lsearch -all -inline -index 0 $loads port] { lindex $entry 1 }]
    set scan_outs [lsearch -all -inline $ports scan_out*]
    if {[llength $next] == 0} {
      if {$scan_outs ne [list "scan_out\[$chain\]"]} {
        fail "chains: chain $chain ends at '$scan_outs' after $length flops, not at scan_out\[$chain\]"
      }
      break
    }
    if {[llength $scan_outs]} {
      fail "chains: chain $chain reaches '$scan_outs' after $length flops and goes on"
    }
    if {[llength $next] > 1} {
      fail "chains: chain $chain forks after $length flops"
      break
    }
    set last [lindex $next 0 1]
    set name [$last getName]
    if {[dict get $flops $name]} {
      fail "chains: $name is reached twice"
      break
    }
    dict set flops $name 1
    incr length
    set box [$last getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "chains: $name lies outside the core"
    }
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chains: $name has no QN net"
      break
    }
  }
  incr chained $length
  puts "chain $chain: $length flops"
  if {$length > $limit} {
    fail "chains: chain $chain holds $length flops, over $limit"
  }
  if {$last ne {}} {
    foreach pattern $::env(SCAN_SYNC_FIRST_STAGE) {
      if {[string match $pattern [$last getName]]} {
        fail "chains: chain $chain ends on the synchronizer first stage [$last getName]"
      }
    }
  }
}
if {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  fail "chains: the design has more than $chains scan inputs"
}
set loose [expr {[dict size $flops] - $chained}]
if {$loose} {
  fail "chains: $loose of [dict size $flops] scan flops are on no chain"
}

if {[llength $::failures]} {
  puts "floorplan_check ($level): [llength $::failures] failures"
  exit 1
}
puts "floorplan_check ($level): passed"
