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
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
