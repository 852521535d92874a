# Pins and ports that report_check_types finds over a limit, with the value it gives
# each, at any corner. The report stays in REPORTS_DIR as eco_LABEL.rpt.
proc eco_violators {label args} {
  set file [file join $::env(REPORTS_DIR) eco_$label.rpt]
  report_check_types {*}$args -violators -no_line_splits > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set names {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      dict set names [lindex $line 0] [lindex $line 2]
    }
  }
  return $names
}

# An LVT or RVT cell takes the SLVT flavour, which has the same footprint and pins, so
# no wire changes. Returns the new master, or {} where there is none.
proc swap_to_slvt {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $inst ref_name] -> stem]} {
    return {}
  }
  set faster [get_lib_cells -quiet */${stem}SL]
  if {![llength $faster]} {
    return {}
  }
  set master [get_name [lindex $faster 0]]
  replace_cell [get_full_name $inst] $master
  return $master
}

# CLOCK-PATH SLEW
# report_check_types holds the pins of a propagated clock to the design-wide transition
# limit only (OpenSTA applies set_max_transition -clock_path to ideal clocks), so a round
# reads the clock network's input pins itself. Returns {iterm slew} for each instance input
# on a clock net whose slew at the worst loaded corner is over limit_ps (in ps).
proc clock_path_slews {limit_ps} {
  set found {}
  foreach net [sta::find_all_clk_nets] {
    set timing_net [get_nets -quiet [$net getName]]
    if {![llength $timing_net]} {
      error "clock_path_slews: no timing net for [$net getName]"
    }
    foreach pin [get_pins -quiet -of_objects $timing_net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit_ps} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
          lappend found [list $iterm $slew]
        }
      }
    }
  }
  return $found
}
