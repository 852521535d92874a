# PARTITION CONTROL PINS THROUGH THEIR CHANNELS
# A partition's reset, test and BIST pins sit on its south edge, about 125 um west of
# its east end, so each faces the channel under it; the same pins of the four copies
# stand in a column 50 um apart. The placer measures a net by its box, so it put the
# top's control logic in that column (channel 2|3 at x = 120 um) and its buffers in the
# other channels, while every wire between two channels is routed round a partition's
# east end: mbist_en to u_rowgroup0 had 750 ps from the register to the pin, and
# mbist_done 630 ps from the pin to the synchronizer (release-4, top-trim-2).
#
# So each such pin gets a fixed chain of buffers along its own channel row, from the
# pin to the channel's mouth in the corridor east of the partitions, one buffer a step
# (CHANNEL_CHAIN_STEP_UM) or less apart. The top's logic then meets the pin at the
# mouth, where a wire to another mouth runs straight along the corridor. Runs before
# global placement, so that the placer sees the chains and puts the control logic by
# the corridor. The buffers are placed FIRM, which keeps them from the placer's buffer
# removal; they are not dont_touch, since repair_design then cannot buffer a net that
# feeds one (RSZ-3006 on the reset net), and their nets stay open to repair.
source $::env(FLOW_LIB_DIR)/odb_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_name $::env(CHANNEL_CHAIN_BUFFER)
set master [[ord::get_db] findMaster $buffer_name]
if {$master eq "NULL"} {
  error "channel_chains.tcl: no master $buffer_name"
}
set step [expr {round($::env(CHANNEL_CHAIN_STEP_UM) * $dbu)}]
set pin_names $::env(CHANNEL_CHAIN_PINS)

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_rowgroup"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "channel_chains.tcl: found [llength $partitions] partitions, expected 4"
}
set east 0
foreach inst $partitions {
  set east [expr {max($east, [[$inst getBBox] xMax])}]
}
set mouth_x [expr {$east + round($::env(CHANNEL_CHAIN_MOUTH_UM) * $dbu)}]

# Fixed cells (taps, endcaps) and the chains' own buffers are avoided; the rows are cut
# round the macros
set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![$inst isBlock]} {
    set box [$inst getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc chain_overlaps {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# The free site nearest (x, y) in the row that holds y, searched outward along the row
proc chain_site {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set base [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set offset 0} {$offset < 200} {incr offset} {
      foreach candidate [list [expr {$base + $offset * $site}] [expr {$base - $offset * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        if {![chain_overlaps $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]} {
          return [list $candidate [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  error "channel_chains.tcl: no free site near ([expr {double($x) / 1000}], [expr {double($y) / 1000}]) um"
}

# insert_buffer appends a number to the name that it is given, so the new buffer is found
# by the pin that it now drives (an input) or feeds (an output)
proc chain_new_buffer {iterm} {
  set net [$iterm getNet]
  if {![$iterm isOutputSignal]} {
    set found [net_driver $net]
    if {$found eq {}} {
      error "channel_chains.tcl: [$iterm getName] has no driving buffer"
    }
    return [$found getInst]
  }
  set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    error "channel_chains.tcl: [$net getName] should feed one buffer, feeds [llength $loads] pins"
  }
  return [[lindex $loads 0] getInst]
}

proc chain_fix {inst x y} {
  if {![string match chain_* [$inst getName]]} {
    error "channel_chains.tcl: [$inst getName] is not a chain buffer"
  }
  set width [[$inst getMaster] getWidth]
  lassign [chain_site $x $y $width] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  lappend ::taken [list $site_x $site_y [expr {$site_x + $width}] [expr {$site_y + [[$inst getMaster] getHeight]}]]
  return $inst
}

# The loads of a net, as timing pins and ports
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [get_ports [$bterm getName]]
    }
  }
  return $loads
}

set row_first [expr {round($::env(CHANNEL_CHAIN_ROW_OFFSET_UM) * $dbu)}]
set row_pitch [expr {round($::env(CHANNEL_CHAIN_ROW_PITCH_UM) * $dbu)}]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  set bottom [[$inst getBBox] yMin]
  set index 0
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "channel_chains.tcl: [$inst getName] has no pin $pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "channel_chains.tcl: [$inst getName]/$pin_name is not connected"
    }
    set box [$iterm getBBox]
    if {[$box yMin] != $bottom} {
      error "channel_chains.tcl: [$inst getName]/$pin_name is not on the south edge"
    }
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$bottom - $row_first - $index * $row_pitch}]
    set length [expr {$mouth_x - $pin_x}]
    set stages [expr {max(1, int(ceil(double($length) / $step)))}]
    set positions {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
      lappend positions [expr {$pin_x + $length * $stage / $stages}]
    }
    set stem chain_[$inst getName]_${pin_name}
    set pin [get_pins [$iterm getName]]
    if {[$iterm isInputSignal]} {
      # From the mouth towards the pin, each new buffer taking the pin from the last
      set stage $stages
      foreach x [lreverse $positions] {
        set timing_net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell $buffer_name -net $timing_net -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${stem}_$stage -net_name ${stem}_${stage}_net
        chain_fix [chain_new_buffer $iterm] $x $y
        incr stage -1
        incr count
      }
    } else {
      # From the pin towards the mouth, each new buffer taking every load from the last
      set stage 1
      set current $net
      set buffers {}
      foreach x $positions {
        set loads [chain_loads $current]
        if {![llength $loads]} {
          error "channel_chains.tcl: [$current getName] has no load"
        }
        insert_buffer -buffer_cell $buffer_name -net [get_nets [$current getName]] -load_pins $loads \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${stem}_$stage -net_name ${stem}_${stage}_net
        set previous [expr {$stage == 1 ? $iterm : [[lindex $buffers end] findITerm Y]}]
        set buffer [chain_fix [chain_new_buffer $previous] $x $y]
        lappend buffers $buffer
        set current [[$buffer findITerm Y] getNet]
        incr stage
        incr count
      }
    }
    puts [format "channel_chains.tcl: %s/%s, %.1f um to the mouth, %d buffers" [$inst getName] $pin_name \
      [expr {double($length) / $dbu}] $stages]
    incr index
  }
}
puts "channel_chains.tcl: $count fixed buffers on [expr {[llength $partitions] * [llength $pin_names]}] partition pins"
