# The SDC's port budgets count from the mean register clock arrival, so the final database
# and its extraction are loaded and the clock is propagated before it is read
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Sign-off's own copies are in ns and do not say so, so these state the kit's ps and fF
set path $::env(HANDOFF_SDC)
write_sdc -no_timestamp $path.body
set stream [open $path w]
puts $stream "# $::env(DESIGN_NAME), mode $::env(SIGNOFF_MODE), written from the flow's SDC at the slow corner"
puts $stream "set_units -time ps -capacitance fF"
set body [open $path.body]
puts -nonewline $stream [read $body]
close $body
close $stream
file delete $path.body

# The die, which the read-back of the LEF and the GDS compares against
if {[info exists ::env(HANDOFF_OUTLINE)]} {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set stream [open $::env(HANDOFF_OUTLINE) w]
  puts $stream "[expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]"
  close $stream
}
