source $::env(FLOW_LIB_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# COLUMN PLAN
# Ingress at the west, four column groups, link registers at the east. Each group is a
# logic column between its two macros, whose pin edges face it: macro (1, g) mirrored
# (pins east) on its west side, macro (0, g) upright (pins west) on its east side.
# Neighbouring groups put their macros back to back, so no empty channel is left.
set ingress_width 40.0
set group_logic_width 29.0

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  error "floorplan.tcl: found [llength $macros] fakeregfile_128x64 instances, expected 8"
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]

proc site_snap {x} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set width [expr {double([$site getWidth]) / [$block getDbUnitsPerMicron]}]
  return [expr {round($x / $width) * $width}]
}

# MACROS
# Macro (input, group) from its instance path, g_group[g].g_input[i].u_sram.u_macro
set slots {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_group\\?\[([0-3])\\?\]\.g_input\\?\[([01])\\?\]\.u_sram\.u_macro$} $name -> group input]} {
    error "floorplan.tcl: cannot read input and group from $name"
  }
  if {[dict exists $slots $input,$group]} {
    error "floorplan.tcl: two macros for input $input, group $group"
  }
  dict set slots $input,$group $name
}

# Macros sit on the first row boundary that is also a multiple of 2.16 um from the die's
# origin, so their M4 pins, 48 nm apart from the macro origin, stay on the M4 tracks.
set grid_step 2.16
set macro_y [expr {ceil($core_y / $grid_step - 1e-6) * $grid_step}]
set logic_columns [list [list $core_x [expr {$core_x + $ingress_width}]]]
set x [site_snap [expr {$core_x + $ingress_width}]]
for {set group 0} {$group < 4} {incr group} {
  place_macro -macro_name [dict get $slots 1,$group] -location [list $x $macro_y] -orientation MY -exact
  set x [expr {$x + $macro_width}]
  lappend logic_columns [list $x [expr {$x + $group_logic_width}]]
  set x [site_snap [expr {$x + $group_logic_width}]]
  place_macro -macro_name [dict get $slots 0,$group] -location [list $x $macro_y] -orientation R0 -exact
  set x [expr {$x + $macro_width}]
}
lappend logic_columns [list $x [expr {$core_x + $core_width}]]
if {$x > $core_x + $core_width - 10.0} {
  error "floorplan.tcl: the column plan leaves [expr {$core_x + $core_width - $x}] um for the link registers"
}

# ROUTING STRIPS OVER THE MACROS
# Every signal between the columns crosses the macros, which leave it M5 and M6 over
# their 33.6 um and the full stack only in the strips above and below them. With cells
# in those strips the first routed run overflowed there (horizontal, GRT-0101), so the
# rows in the strips lose the macros' width, halo included.
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set macro_top [expr {$macro_y + $macro_height}]
set strip_halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepouts {}
foreach inst $macros {
  lappend keepouts [list [expr {[[$inst getBBox] xMin] - $strip_halo}] [expr {[[$inst getBBox] xMax] + $strip_halo}]]
}
set keepouts [lsort -integer -index 0 $keepouts]

set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [expr {double([$box yMin]) / $dbu}]
  set row_top [expr {double([$box yMax]) / $dbu}]
  if {$row_top > $macro_y && $row_bottom < $macro_top} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set start [$box xMin]
  set end [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set segment 0
  foreach keepout [concat $keepouts [list [list $end $end]]] {
    lassign $keepout left right
    set sites [expr {($left - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$segment $site $start $y $orient HORIZONTAL $sites $site_width
      incr segment
    }
    set start [expr {max($start, $start + int(ceil(double($right - $start) / $site_width)) * $site_width)}]
  }
  incr cut_rows
}
puts "floorplan.tcl: $cut_rows rows cut at the macros' width above and below them"

# PINS
# Ingress on the west and links on the east, both in port order from the north
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
place_edge_pins [ports_in_order {in*}] west M4 0.5 [expr {$die_height - 0.5}]
place_edge_pins [ports_in_order {lnk* error*}] east M4 0.5 [expr {$die_height - 0.5}]

# Control and clock in the logic column of group 1, clock at its centre
lassign [lindex $logic_columns 2] left right
set centre [expr {($left + $right) / 2}]
set control [ports_in_order {rst_n mbist_en mbist_start}]
set status [ports_in_order {mbist_done mbist_fail scan_en}]
place_edge_pins $control south M5 [expr {$centre - 4.0}] [expr {$centre - 1.0}]
place_edge_pins [ports_in_order {clk}] south M5 $centre $centre
place_edge_pins $status south M5 [expr {$centre + 1.0}] [expr {$centre + 4.0}]

# Chain k's ends near the k-th twelfth of the width, moved into the nearest logic column
set chain_ports [ports_in_order {scan_in*}]
set chains [llength $chain_ports]
set positions {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set wanted [expr {$core_x + ($chain + 0.5) * $core_width / $chains}]
  set best {}
  foreach column $logic_columns {
    lassign $column left right
    foreach x [list [expr {$left + 1.5}] [expr {$right - 2.5}] $wanted] {
      if {$x < $left + 1.5 || $x > $right - 2.5} {
        continue
      }
      if {$best eq {} || abs($x - $wanted) < abs($best - $wanted)} {
        set best $x
      }
    }
  }
  # Keep clear of the control pins
  if {abs($best - $centre) < 5.0} {
    set best [expr {$best < $centre ? $centre - 6.0 : $centre + 5.0}]
  }
  lappend positions $best
}
set tracks [layer_tracks M5]
foreach chain_in $chain_ports chain_out [ports_in_order {scan_out*}] position $positions {
  lassign [snap_to_tracks [list $position [expr {$position + 1.0}]] $tracks] x_in x_out
  place_edge_pin $chain_in south M5 $x_in
  place_edge_pin $chain_out south M5 $x_out
}

check_all_pins_placed
