# PARTITION CLOCK TRUNK
# Given the partitions' clock pins, the tree builder drove them across the partitions,
# which block every routing layer, and delayed the whole register tree to the latest
# partition register (top-cts-3). So the pins get an H trunk of their own here and
# leave the clock net until partition_trunk_tap.tcl hangs the trunk on the built tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster $::env(PARTITION_TRUNK_BUFFER)]
if {$buffer eq "NULL"} {
  error "partition_trunk.tcl: no master $::env(PARTITION_TRUNK_BUFFER)"
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_rowgroup"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "partition_trunk.tcl: found [llength $partitions] partitions, expected 4"
}

# The corridor's x: east of the partitions' east edge by a quarter of its width
set east 0
foreach inst $partitions {
  set east [expr {max($east, [[$inst getBBox] xMax])}]
}
set corridor_x [expr {$east + round($::env(PARTITION_TRUNK_CORRIDOR_OFFSET_UM) * $dbu)}]

proc trunk_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::partition_trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc trunk_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}
set ::partition_trunk_master $buffer

# Each partition's pin, and the channel row under it (0.54 um halo and one row of margin)
set pins {}
foreach inst $partitions {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "partition_trunk.tcl: [$inst getName]/clk is not on the clock net"
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set channel_y [expr {[[$inst getBBox] yMin] - round(1.35 * $dbu)}]
  lappend pins [list [$inst getName] $iterm $pin_x $channel_y]
}
set pins [lsort -integer -index 3 $pins]
set ys [lmap entry $pins {lindex $entry 3}]
set root_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
set low_y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
set high_y [expr {([lindex $ys 2] + [lindex $ys 3]) / 2}]

set root [trunk_buffer partition_clock_root $corridor_x $root_y]
set root_net [trunk_net partition_clock_root_net $root]
set index 0
foreach {half pair_y} [list low $low_y high $high_y] {
  set pair [trunk_buffer partition_clock_$half $corridor_x $pair_y]
  [$pair findITerm A] connect $root_net
  set pair_net [trunk_net partition_clock_${half}_net $pair]
  foreach entry [lrange $pins $index [expr {$index + 1}]] {
    lassign $entry name iterm pin_x channel_y
    set channel [trunk_buffer partition_clock_channel_$name $corridor_x $channel_y]
    [$channel findITerm A] connect $pair_net
    set channel_net [trunk_net partition_clock_channel_${name}_net $channel]
    set leaf [trunk_buffer partition_clock_pin_$name [expr {$pin_x - [$buffer getWidth] / 2}] $channel_y]
    [$leaf findITerm A] connect $channel_net
    set leaf_net [trunk_net partition_clock_pin_${name}_net $leaf]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr index 2
}
puts "partition_trunk.tcl: trunk of 11 buffers to [llength $pins] partition clock pins, root at\
  ([expr {double($corridor_x) / $dbu}], [expr {double($root_y) / $dbu}]) um, off the clock net until the tree is built"
