# MACRO CLOCK GATES
# The tree builder would put the register files on a macro tree of their own, clocked
# after the registers that drive their pins, and their 50 ps input hold would then need
# padding on 80 pins a macro. So the gates that clock them come off the clock net here,
# and clock_eco.tcl hangs each on the register tree at a tap that reaches the macro pin about
# MACRO_CLOCK_LEAD_PS ahead of those registers.
source $::env(FLOW_LIB_DIR)/odb_procs.tcl

set ::macro_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm rclk] eq "NULL"} {
    continue
  }
  foreach pin {rclk wclk} {
    set driver [net_driver [[$inst findITerm $pin] getNet]]
    if {$driver eq {} || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "macro_clock_gates.tcl: [$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    # ICGx1 drives the macro's 25 fF clock pin with a 380 ps slew at SS; the stronger
    # gate (MACRO_CLOCK_GATE) has the same pins and function.
    $gate swapMaster [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
    set clock [$gate findITerm CLK]
    lappend ::macro_clock_gates [list [$gate getName] [[$clock getNet] getName] [$inst getName] $pin]
    $clock disconnect
  }
}
puts "macro_clock_gates.tcl: [llength $::macro_clock_gates] macro clock gates off the tree"

# REGISTER CLOCK GATES
# With REGISTER_CLOCK_GATE set, every other clock gate becomes that cell and drives its
# flops itself: the tree builder leaves its output net alone instead of building a
# subtree for a dozen flops. set_cts_config -skip_nets, given these nets by name, still
# let the builder take them (rg-cts-t1), so the nets go to the builder's own skip list.
if {[info exists ::env(REGISTER_CLOCK_GATE)] && $::env(REGISTER_CLOCK_GATE) ne ""} {
  set master [[ord::get_db] findMaster $::env(REGISTER_CLOCK_GATE)]
  if {$master eq "NULL"} {
    error "macro_clock_gates.tcl: no cell $::env(REGISTER_CLOCK_GATE)"
  }
  set macro_gates {}
  foreach entry $::macro_clock_gates {
    lappend macro_gates [lindex $entry 0]
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $macro_gates} {
      continue
    }
    $inst swapMaster $master
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "macro_clock_gates.tcl: register clock gate [$inst getName] has no GCLK net"
    }
    cts::set_skip_clock_nets [$output getNet]
    incr count
  }
  puts "macro_clock_gates.tcl: $count register clock gates as $::env(REGISTER_CLOCK_GATE), driving their flops without a subtree"
}

# Registers whose outputs reach a macro pin through buffers and inverters
proc macro_pin_registers {macro pins} {
  set registers {}
  foreach iterm [[[ord::get_db_block] findInst $macro] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^([a-z_]+)} $name -> base] || $base ni $pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set output [net_driver $net]
      if {$output eq {}} {
        break
      }
      set driver [$output getInst]
      if {[[$driver getMaster] isSequential]} {
        dict set registers [$driver getName] 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}

# Latest rising arrival at a pin at the slow corner, in ps
proc clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}
