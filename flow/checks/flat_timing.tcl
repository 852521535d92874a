# Flat timing across both levels: the top's and the partition's routed netlists, each
# copy of the partition annotated with its own extracted parasitics, the top's SDC in
# one mode, one corner a session. sta -exit flow/checks/flat_timing.tcl with FLAT_*.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

# LIBRARIES
source [file join [file dirname [info script]] sta_session.tcl]
read_platform_libraries $corner
read_liberty $::env(FLAT_MACRO_LIB)

# NETLISTS AND PARASITICS
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design xbar_top

set partitions [get_cells -filter "ref_name == xbar_rowgroup" *]
if {[llength $partitions] != 4} {
  error "flat_timing.tcl: [llength $partitions] partition copies linked, expected 4"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}

# PARASITIC ANNOTATION
set floating [require_annotation flat_timing.tcl]

# CLOCK REFERENCE
# The top's port budgets count from the register nearest the mean clock arrival of the
# top's own registers. Here at_mean_arrival would average over the partitions' registers
# as well and move every port, so once the SDC has sourced the helper, it is replaced by
# the pin that the top's sign-off run recorded for the same mode and corner.
set references {}
set facts [open $::env(FLAT_TOP_FACTS)]
foreach line [split [read $facts] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "reference"} continue
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
    error "flat_timing.tcl: unparsed reference in $::env(FLAT_TOP_FACTS): '$line'"
  }
  dict set references [lindex $fields 1] [lrange $fields 2 3]
}
close $facts

proc top_reference {clock} {
  set name [get_name [get_clocks $clock]]
  if {![dict exists $::references $name]} {
    error "flat_timing.tcl: the top's sign-off run gives no reference pin for $name"
  }
  set pins [get_pins -quiet [lindex [dict get $::references $name] 0]]
  if {[llength $pins] != 1} {
    error "flat_timing.tcl: reference pin [lindex [dict get $::references $name] 0] of $name not found"
  }
  dict set ::chosen $name [lindex $pins 0]
  return [list -clock $name -reference_pin [lindex $pins 0]]
}

proc replace_mean_arrival {command code result operation} {
  if {[file tail [lindex $command end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} { top_reference $clock }
  }
}

# CONSTRAINTS
set chosen {}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
trace add execution source leave replace_mean_arrival
source $::env(FLAT_SDC)
trace remove execution source leave replace_mean_arrival
if {![dict size $chosen]} {
  error "flat_timing.tcl: the SDC asked for no reference, so the helper was not replaced"
}
set_operating_conditions -analysis_type on_chip_variation

# RESULTS
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ps [sta::time_sta_ui $setup]
set hold_ps [sta::time_sta_ui $hold]
set stream [open $report w]
puts $stream "mode $mode corner $corner"
puts $stream [format "setup_wns_ps %.1f" $setup_ps]
puts $stream [format "hold_whs_ps %.1f" $hold_ps]
puts $stream [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $stream "unannotated_drivers 0"
puts $stream "floating_drivers $floating"
dict for {name pin} $chosen {
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  set signoff [sta::time_sta_ui [expr {[lindex [dict get $references $name] 1] * 1e-9}]]
  puts $stream [format "${name}_reference_shift_ps %.1f" [expr {round(($arrival - $signoff) * 10) / 10.0 + 0.0}]]
  puts "flat_timing.tcl: $name counts from [get_full_name $pin],\
        [format %.1f $arrival] ps here and [format %.1f $signoff] ps in the top's sign-off run"
}
close $stream

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report.setup_paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report.hold_paths
puts "flat_timing.tcl: $mode $corner setup [format %.1f $setup_ps] ps, hold [format %.1f $hold_ps] ps"
