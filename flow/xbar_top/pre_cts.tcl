# Before the top's clock tree: the register files' clock gates and the partitions'
# clock pins leave the clock net, so the tree builder sees only the top's registers
source $::env(FLOW_LIB_DIR)/macro_clock_gates.tcl
source [file join [file dirname [info script]] partition_trunk.tcl]
