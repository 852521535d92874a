# A copy of a placed design with one fault of each kind that floorplan_check judges
source $::env(FLOW_LIB_DIR)/pins.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A west pin on the north edge
place_edge_pin in0_valid north M5 10.0

# A macro turned so that its pins face its neighbour's back
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

# A chain broken at one flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(MUTATED_ODB)
