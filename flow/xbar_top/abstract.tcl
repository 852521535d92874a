# Views of the partition for the top, written in the partition's flow with one corner
# loaded: with several, every view gets the slow clock-to-output.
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

# Before the clock tree the clock net is one unbuffered net, and write_timing_model
# gives it the estimated delay of that net (2.6 ns) as the block's clock latency. The
# view then takes the ideal clock that the top has at the same stage: no latency.
if {!$::clock_tree_built} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set text [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} $text {\10.0\20.0\3}]
  set stream [open $view w]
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
