# Early views of the partition for the top: run in the partition's flow with one
# corner loaded, since with several every view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
load_design $stage.odb $stage.sdc

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(ABSTRACT_DIR)
set corner $::env(CORNERS)
set view $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# Before the clock tree the clock net is one unbuffered net, and write_timing_model
# gives it the estimated delay of that net (2.6 ns) as the block's clock latency. The
# view then takes the ideal clock that the top has at the same stage: no latency.
if {[string index $stage 0] < 4} {
  set stream [open $view]
  set text [read $stream]
  close $stream
  set text [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} $text {\10.0\20.0\3}]
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
