# CLOCK-PATH SLEW
# Every pin of the clock network against the SDC's clock-path transition limit, in one
# mode at one corner, on sign-off's netlist and extraction of one level. sign-off's
# electrical check and report_check_types hold a propagated clock's pins to the
# design-wide limit (200 ps) only: OpenSTA applies set_max_transition -clock_path to
# ideal clocks. sta -exit flow/checks/clock_slew.tcl with CSLEW_*:
#   CSLEW_MODE, CSLEW_CORNER (SS, TT or FF), CSLEW_REPORT, CSLEW_DESIGN, CSLEW_NETLIST,
#   CSLEW_SPEF, CSLEW_SDC, CSLEW_LIBS (further Liberty files: macros, partition views)
set script clock_slew.tcl
set mode $::env(CSLEW_MODE)
set corner $::env(CSLEW_CORNER)
set report $::env(CSLEW_REPORT)

source [file join [file dirname [info script]] sta_session.tcl]
read_platform_libraries $corner
foreach lib $::env(CSLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CSLEW_NETLIST)
link_design $::env(CSLEW_DESIGN)
read_spef $::env(CSLEW_SPEF)
set floating [require_annotation $script]

# THE LIMIT
# The SDC must hold clock paths to one limit, set for all of its clocks
set stream [open $::env(CSLEW_SDC)]
set text [read $stream]
close $stream
set limits [regexp -all -inline -line {^\s*set_max_transition\s+(\S+)\s+-clock_path\s} $text]
if {[llength $limits] != 2 || ![string is double -strict [lindex $limits 1]]} {
  error "$script: $::env(CSLEW_SDC) sets no single clock-path transition limit ([expr {[llength $limits] / 2}] found)"
}
set limit [lindex $limits 1]

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(CSLEW_SDC)
if {![llength [all_clocks]]} {
  error "$script: the SDC defines no clock"
}

# THE CLOCK NETWORK
# Pins and ports that a clock reaches: from the clock ports through buffers and gates
# to the register, clock-gate and macro clock pins
# (a port counts through its own pin, whose slew is its driver's)
set network {}
foreach object [get_pins -hierarchical *] {
  if {[llength [get_property $object clocks]]} {
    lappend network $object
  }
}
foreach port [get_ports *] {
  set pin [sta::find_pin [get_full_name $port]]
  if {$pin ne "NULL" && [llength [get_property $pin clocks]]} {
    lappend network $pin
  }
}
if {![llength $network]} {
  error "$script: no pin is on a clock network"
}

set over {}
set worst 0.0
set worst_name ""
foreach object $network {
  set slew [get_property $object slew_max]
  if {![string is double -strict $slew]} {
    error "$script: no slew at [get_full_name $object]"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_name [get_full_name $object]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $object] $slew]
  }
}
set over [lsort -real -decreasing -index 1 $over]

set stream [open $report w]
puts $stream "mode $mode corner $corner"
puts $stream [format "limit_ps %.1f" $limit]
puts $stream "clock_pins [llength $network]"
puts $stream "floating_drivers $floating"
puts $stream "over [llength $over]"
puts $stream [format "worst_ps %.1f" $worst]
puts $stream "worst_pin $worst_name"
foreach entry $over {
  puts $stream [format "over_pin %s %.1f" {*}$entry]
}
close $stream
puts [format "$script: %s %s, %d clock pins, %d over %.1f ps, worst %.1f ps at %s" \
  $mode $corner [llength $network] [llength $over] $limit $worst $worst_name]
