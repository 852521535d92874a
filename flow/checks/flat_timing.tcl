# Flat timing across both levels: the top's and the partition's routed netlists, each
# copy of the partition annotated with its own extracted parasitics, the top's SDC in
# one mode, one corner a session. sta -exit flow/checks/flat_timing.tcl with FLAT_*.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The platform's lists, for the three threshold voltages that synthesis used
foreach vt {LVT RVT SLVT} {
  foreach stem [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$stem
  }
}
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

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(FLAT_SDC)

# RESULTS
set stream [open $report w]
puts $stream "mode $mode corner $corner"
report_parasitic_annotation
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ps [sta::time_sta_ui $setup]
set hold_ps [sta::time_sta_ui $hold]
puts $stream [format "setup_wns_ps %.1f" $setup_ps]
puts $stream [format "hold_whs_ps %.1f" $hold_ps]
puts $stream [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $stream

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report.setup_paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report.hold_paths
puts "flat_timing.tcl: $mode $corner setup [format %.1f $setup_ps] ps, hold [format %.1f $hold_ps] ps"
