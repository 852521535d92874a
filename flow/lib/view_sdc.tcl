# SDC FOR TIMING VIEWS
# Sources an SDC at the global level, as the flow reads it, with its set_driving_cell and
# set_load calls left out: write_timing_model would count a driving cell into every input
# arc and an output load into every output arc. The global commands are imports of the
# sta ones, and only renaming the imports themselves takes the SDC's calls.
proc source_sdc_without_drivers {sdc} {
  foreach command {set_driving_cell set_load} {
    rename ::$command ::view_held_$command
    proc ::$command {args} {}
  }
  uplevel #0 [list source $sdc]
  foreach command {set_driving_cell set_load} {
    rename ::$command {}
    rename ::view_held_$command ::$command
  }
}
