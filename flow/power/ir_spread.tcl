# LIBRARIES AND DATABASE
# Only the standard cells get a Liberty view. The solver adds a power given to an instance to the
# power that STA finds for it, so the register files and the partitions must have none of their own.
foreach lib $::env(IR_SPREAD_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_SPREAD_ODB)
read_sdc $::env(IR_SPREAD_SDC)
read_spef $::env(IR_SPREAD_SPEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# ACTIVITY
# STA's own input activity, with no scan and no reset
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_power_activity -input_ports [get_ports {rst_n trst_n}] -activity 0 -duty 1.0
report_power

# GRID RESISTANCE
foreach {layer ohms} $::env(IR_SPREAD_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SPREAD_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0

# REGISTER FILES AND PARTITIONS
set macro_watts [expr {$::env(IR_SPREAD_MACRO_MW) * 1e-3}]
set partition_watts [expr {$::env(IR_SPREAD_PARTITION_MW) * 1e-3}]
set partitions {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { psm::set_inst_power $inst $scene $macro_watts }
    xbar_rowgroup { lappend partitions $inst }
  }
}
puts "ir_spread: [llength $partitions] partitions at $::env(IR_SPREAD_PARTITION_MW) mW, $::env(IR_SPREAD_MODE)"

# PARTITIONS AS ONE NODE
if {$::env(IR_SPREAD_MODE) eq "lumped"} {
  foreach inst $partitions {
    psm::set_inst_power $inst $scene $partition_watts
  }
}

# PARTITIONS SPREAD OVER THEIR M8 PINS
# The solver joins every pin shape of an instance to one node and draws the instance's current
# there, so a partition's M8 pins become plain wires and small sink instances on its M8 straps
# draw its current instead. The straps keep their V8 arrays to the top's M9 from the top's own
# grid. The abstract's M1, M2 and M6 pins are only the ends of the partition's rails at its edges,
# which touch nothing of the top's grid once the pins no longer share a node, so they are left out.
if {$::env(IR_SPREAD_MODE) eq "spread"} {
  read_lef -library $::env(IR_SPREAD_SINK_LEF)
  set m8 [$tech findLayer M8]
  set pitch [expr {round($::env(IR_SPREAD_PITCH_UM) * [$block getDbUnitsPerMicron])}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set master [$db findMaster ir_sink_$net_name]
    set width [$master getWidth]

    foreach inst $partitions {
      if {[$inst getOrient] ne "R0"} {
        error "ir_spread: [$inst getName] is placed [$inst getOrient], and only R0 is handled"
      }
      lassign [$inst getLocation] origin_x origin_y
      set straps {}
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m8} {
            continue
          }
          set x0 [expr {[$box xMin] + $origin_x}]
          set y0 [expr {[$box yMin] + $origin_y}]
          set x1 [expr {[$box xMax] + $origin_x}]
          set y1 [expr {[$box yMax] + $origin_y}]
          odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
          if {$x1 - $x0 > 100 * ($y1 - $y0)} {
            lappend straps [list $x0 $y0 $x1 $y1]
          }
        }
      }
      [$inst findITerm $net_name] disconnect

      set points {}
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        for {set x [expr {$x0 + $pitch / 2}]} {$x + $width <= $x1} {incr x $pitch} {
          lappend points [list $x [expr {($y0 + $y1 - $width) / 2}]]
        }
      }
      set sink_watts [expr {$partition_watts / [llength $points]}]
      set index 0
      foreach point $points {
        set sink [odb::dbInst_create $block $master sink_[$inst getName]_${net_name}_[incr index]]
        $sink setLocation {*}$point
        $sink setPlacementStatus FIRM
        [$sink findITerm $net_name] connect $net
        psm::set_inst_power $sink $scene $sink_watts
      }
      puts "ir_spread: [$inst getName] $net_name [llength $straps] straps, $index sinks"
    }
  }
}

# SOLVE
set net $::env(IR_SPREAD_NET)
check_power_grid -net $net
analyze_power_grid -net $net -vsrc $::env(IR_SPREAD_VSRC) -voltage_file $::env(IR_SPREAD_VOLTAGE)
