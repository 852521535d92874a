# Placed design against its constraints in one mode (CHECK_MODE): every constraint
# matches, every endpoint is constrained, macros are legal and every supply pin is tied.
source $::env(PLATFORM_TCL)
read_db $::env(CHECK_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(LAYER_PARASITICS_FILE)

set ::failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(CHECK_MODE)
if {$mode ne "flow"} {
  set ::SIGNOFF_MODE $mode
}
if {[info exists ::env(CHECK_TREE_BUILT)] && $::env(CHECK_TREE_BUILT)} {
  set ::clock_tree_built 1
}

# CONSTRAINTS
utl::redirectStringBegin
set result [catch {read_sdc $::env(CHECK_SDC)} message]
set text [utl::redirectStringEnd]
if {$result} {
  fail "sdc: $message"
}
foreach line [split $text "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "sdc: $line"
  }
}

# ENDPOINTS
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so
# in the shift mode the registers behind gates and the ports they drive are untimed
# here; sign-off times them. Every other unconstrained endpoint fails.
proc gated_register {inst} {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return 0
  }
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The endpoint's own register, or the register that launches into it, is clocked behind a gate
proc behind_held_gate {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } elseif {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      return 0
    }
    if {[gated_register $inst]} {
      return 1
    }
    set net [[$inst findITerm $pin_name] getNet]
  } else {
    return 0
  }
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    if {[[$driver getMaster] isSequential]} {
      return [gated_register $driver]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose
set text [utl::redirectStringEnd]
set gated 0
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint] && $mode eq "shift" && [behind_held_gate $endpoint]} {
    incr gated
  } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoints\.$} $line]} {
    fail "check_setup: $line"
  }
}
if {$gated} {
  puts "note: $gated endpoints behind clock gates held open by scan_en are left to sign-off"
}

# FIGURES
set hold_buffers 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    set area [expr {$area + $size}]
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts [format "figures ($mode, SS): wns %.1f ps, tns %.1f ps, hold %.1f ps, %d hold buffers, cells %.0f um2, macros %.0f um2" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold_buffers $area $macro_area]

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
utl::redirectStringBegin
set result [catch {check_placement -verbose} message]
set text [utl::redirectStringEnd]
if {$result} {
  fail "check_placement: $message"
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more supply pins are open"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "check_power_grid [$net getName]: $message"
    }
  }
}

if {[llength $::failures]} {
  puts "place_checks ($mode): [llength $::failures] failures"
  exit 1
}
puts "place_checks ($mode): passed"
