# Views of the partition for the top, written in the partition's flow with one corner
# loaded: with several, every view gets the slow clock-to-output.
set view_script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# The project's SDC in its view form: no driving cell, which write_timing_model would
# count into every arc, and no derates, which the top applies to the view itself
set ::env(ROWGROUP_VIEW) 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
source $::env(FLOW_SDC)

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# The mean register clock arrival at this corner, in ps, for the top's clock trunk
if {$::clock_tree_built && [info exists ::env(ABSTRACT_MEAN_CLOCK)]} {
  set stream [open $::env(ABSTRACT_MEAN_CLOCK) w]
  puts $stream [format %.1f [mean_clock_arrival clk]]
  close $stream
}

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
set view $::env(ABSTRACT_LIB)
file mkdir [file dirname $view]
write_timing_model -scene $::env(CORNERS) $view

# CHECK ARCS WITH THE PARTITION'S DERATES
# write_timing_model ignores set_timing_derate, so each input's setup and hold arc holds
# the partition's clock and data paths underated, and no derate of the top reaches a
# check arc: in release-8 the top read +9.0 ps of hold at in4_data[44] into u_rowgroup2,
# and flat timing -3.0 ps, the partition's clock path 5% late and its data path 5% early.
# Each input's worst slack for each data edge and check, launched at the ideal clock
# edge, is found here with the view's constraints and again with the partition's own
# derates; view_check_derates.py checks that every arc follows its worst underated slack
# and adds the difference to it.
proc view_data_inputs {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} { lappend inputs $port }
  }
  return $inputs
}

proc view_worst_slacks {inputs} {
  set slacks {}
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {check delay} {hold min setup max} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          dict set slacks [list [get_full_name $port] $edge $check] [sta::time_sta_ui [[lindex $ends 0] slack]]
        }
      }
    }
  }
  return $slacks
}

# The inputs' delays from the ideal edge of the one clock
proc view_ideal_inputs {inputs} {
  if {[llength [all_clocks]] != 1} {
    error "abstract.tcl: [llength [all_clocks]] clocks in the partition's view session, expected one"
  }
  set_clock_latency -source 0 [all_clocks]
  set_input_delay 0 -clock [get_name [lindex [all_clocks] 0]] $inputs
}

set view_inputs [view_data_inputs]
view_ideal_inputs $view_inputs
set view_underated [view_worst_slacks $view_inputs]

# The SDC shares this scope and sets its own 'view', so the view's path is kept
set view_lib $view

# The project's SDC again in its own form, its derates included; its drivers and loads
# stay out, as in the view
unset ::env(ROWGROUP_VIEW)
source $::env(FLOW_LIB_DIR)/view_sdc.tcl
source_sdc_without_drivers $::env(FLOW_SDC)
view_ideal_inputs $view_inputs
set view_derated [view_worst_slacks $view_inputs]

set view_slack_file [file rootname $view_lib].check_slacks.tsv
set stream [open $view_slack_file w]
dict for {key slack} $view_underated {
  if {![dict exists $view_derated $key]} {
    error "abstract.tcl: [join $key] has a path without the derates and none with them"
  }
  puts $stream [join [concat $key [format %.4f $slack] [format %.4f [dict get $view_derated $key]]] \t]
}
dict for {key slack} $view_derated {
  if {![dict exists $view_underated $key]} {
    error "abstract.tcl: [join $key] has a path with the derates and none without them"
  }
}
close $stream
puts [exec python3 $view_script_dir/view_check_derates.py --lib $view_lib --slacks $view_slack_file \
        --report [file rootname $view_lib].check_derates.txt]

# Before the clock tree the clock net is one unbuffered net, and write_timing_model
# gives it the estimated delay of that net (2.6 ns) as the block's clock latency. The
# view then takes the ideal clock that the top has at the same stage: no latency.
if {!$::clock_tree_built} {
  set stream [open $view_lib]
  set text [read $stream]
  close $stream
  set text [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} $text {\10.0\20.0\3}]
  set stream [open $view_lib w]
  puts -nonewline $stream $text
  close $stream
}

# Obstructions over the whole outline on every layer, so that the placed and the routed
# partition give the same view and the top can be built before the partition is routed
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  0 0 %.3f %.3f ;" [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
  set stream [open $::env(ABSTRACT_LEF)]
  set lines [split [read $stream] "\n"]
  close $stream
  set in_obstruction 0
  set text {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {[string trim $line] eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && [string match "*RECT *" $line]} {
      set line "     $outline"
    }
    lappend text $line
  }
  set stream [open $::env(ABSTRACT_LEF) w]
  puts -nonewline $stream [join $text "\n"]
  close $stream
}
