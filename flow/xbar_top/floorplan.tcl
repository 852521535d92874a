source $::env(FLOW_LIB_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# PARTITIONS
# Four copies on a 50.016 um pitch (1,042 M4 tracks) along the west edge, partition 0
# northmost. The pitch is a whole number of M4 and M5 tracks, so every copy's pins
# fall on the top's tracks, and it differs from the 50 um bump pitch by 16 nm.
set partition_x 10.032
set partition_y0 28.416
set partition_pitch 50.016
set partitions [instances_of xbar_rowgroup]
if {[llength $partitions] != 4} {
  error "floorplan.tcl: found [llength $partitions] xbar_rowgroup instances, expected 4"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
foreach inst $partitions {
  if {![regexp {^u_rowgroup([0-3])$} [$inst getName] -> index]} {
    error "floorplan.tcl: unexpected partition instance [$inst getName]"
  }
  set y [expr {$partition_y0 + (3 - $index) * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $partition_x $y] -orientation R0 -exact
  set partition_bottom($index) $y
}
set partition_east [expr {$partition_x + $partition_width}]

# TOP QUEUE MACROS
# Slice g, in the band of partition g, holds the queues of outputs 2g and 2g+1. Each
# row group k has a pair of macros with the link receiver's logic column between
# them: output 2g mirrored (pins east) on the west, output 2g+1 upright (pins west) on
# the east. Pairs stand back to back. The output schedulers and egress registers take
# the strip east of the last pair.
set corridor_width 8.0
set pair_column_width 7.0
set first_pair_x [expr {$partition_east + $corridor_width + 2.5}]
set macros [instances_of fakeregfile_128x64]
if {[llength $macros] != 32} {
  error "floorplan.tcl: found [llength $macros] fakeregfile_128x64 instances, expected 32"
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]

# A macro's lower edge sits on a row boundary and a multiple of the M4 pitch (2.16 um),
# so its M4 pins stay on the tracks. Its x is rounded up to the site grid.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set slots {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_row\\?\[([0-3])\\?\]\.g_link\\?\[([0-3])\\?\]\.g_queue\\?\[([01])\\?\]\.u_queue\.u_macro$} $name -> row link side]} {
    error "floorplan.tcl: cannot read row group, link and output from $name"
  }
  if {[dict exists $slots $row,$link,$side]} {
    error "floorplan.tcl: two macros for row group $row, link $link, output [expr {2 * $link + $side}]"
  }
  dict set slots $row,$link,$side $name
}

for {set link 0} {$link < 4} {incr link} {
  set centre [expr {$partition_bottom($link) + $partition_height / 2}]
  set y [snap [expr {$centre - $macro_height / 2}] 2.16]
  set x $first_pair_x
  for {set row 0} {$row < 4} {incr row} {
    set x [snap_up $x 0.054]
    place_macro -macro_name [dict get $slots $row,$link,0] -location [list $x $y] -orientation MY -exact
    set x [snap_up [expr {$x + $macro_width + $pair_column_width}] 0.054]
    place_macro -macro_name [dict get $slots $row,$link,1] -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $macro_width}]
  }
}
set macro_east $x
if {$macro_east > $die_width - 12.0} {
  error "floorplan.tcl: the slices leave [expr {$die_width - $macro_east}] um for the output schedulers"
}

# PINS
# Ingress on the west edge beside its partition, egress on the east edge beside its
# slice, both in port order from the north.
for {set index 0} {$index < 4} {incr index} {
  set low [expr {$partition_bottom($index) + 0.5}]
  set high [expr {$partition_bottom($index) + $partition_height - 0.5}]
  set ports [list in[expr {2 * $index}]_* in[expr {2 * $index + 1}]_*]
  place_edge_pins [ports_in_order $ports] west M4 $low $high
  set ports [list out[expr {2 * $index}]_* out[expr {2 * $index + 1}]_*]
  place_edge_pins [ports_in_order $ports] east M4 $low $high
}
set north_band [expr {$partition_bottom(0) + $partition_height}]
place_edge_pins [ports_in_order fabric_ready] west M4 [expr {$north_band + 3.0}] [expr {$north_band + 3.0}]

# Scan chains of partition k under that partition's south-west corner, the top's own
# chains and the TAP under the top's region, and the clock entry at the corridor,
# where the trunk runs north between the partitions and the top.
set scan_left [expr {$partition_x + 2.0}]
place_edge_pins [ports_in_order {scan_in* scan_out*}] south M5 $scan_left [expr {$scan_left + 120.0}]
set corridor_centre [expr {$partition_east + $corridor_width / 2}]
place_edge_pins [ports_in_order {clk}] south M5 $corridor_centre $corridor_centre
set control [ports_in_order {rst_n test_mode scan_en}]
place_edge_pins $control south M5 [expr {$corridor_centre - 8.0}] [expr {$corridor_centre - 2.0}]
set tap [ports_in_order {tck trst_n tms tdi tdo}]
place_edge_pins $tap south M5 [expr {$corridor_centre + 20.0}] [expr {$corridor_centre + 30.0}]
check_all_pins_placed
