# Output pin on a net, or {} when nothing drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Every signal net of the block loses its wires, so that the router routes the block
# again from the global route's guides; returns how many nets lost wires
proc clear_signal_wires {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
