source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The top's SDC has no view form, so its driving cells, output loads and derates are
# left out while it is read (view_sdc.tcl), and the chip applies its own derates to the
# view.
set ::clock_tree_built 1
source $::env(FLOW_LIB_DIR)/view_sdc.tcl
source_sdc_without_drivers $::env(FLOW_SDC)
unset_timing_derate

# MEAN REGISTER CLOCK ARRIVAL
set stream [open $::env(HANDOFF_MEAN_CLOCK) w]
puts $stream [format %.1f [mean_clock_arrival clk]]
close $stream

# TIMING MODEL
# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) $::env(HANDOFF_LIB)

# ABSTRACT
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
