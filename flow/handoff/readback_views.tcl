set cell $::env(DESIGN_NAME)
read_lef $::env(TECH_LEF)

# Messages after this line are the hand-off files' own
puts "READBACK START"
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_LIB)

# ABSTRACT
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "readback: $::env(READBACK_LEF) has no macro $cell"
}
if {[$master getType] ne "BLOCK"} {
  error "readback: $cell is of class [$master getType], not BLOCK"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
set stream [open $::env(READBACK_OUTLINE)]
set outline [string trim [read $stream]]
close $stream
if {$size ne $outline} {
  error "readback: $cell is $size um in the LEF, not the die of $outline um"
}
set lef_pins {}
set supply_pins {}
foreach pin [$master getMTerms] {
  lappend lef_pins [$pin getName]
  if {[$pin getSigType] in {POWER GROUND}} {
    lappend supply_pins [$pin getName]
  }
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  error "readback: $cell has supply pins {$supply_pins}, not VDD and VSS"
}

# TIMING VIEW
set lib_cells [get_lib_cells -quiet */$cell]
if {[llength $lib_cells] != 1} {
  error "readback: $::env(READBACK_LIB) gives [llength $lib_cells] cells named $cell"
}
set lib_pins {}
set ports [[lindex $lib_cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      lappend lib_pins [[$bits next] bus_name]
    }
    $bits finish
  } else {
    lappend lib_pins [$port bus_name]
  }
}
$ports finish

# Both views must give the block exactly the same pins
set lef_only [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
set lib_only [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
if {[llength $lef_only] || [llength $lib_only]} {
  error "readback: pins only in the LEF: [lrange $lef_only 0 9]; only in the Liberty view: [lrange $lib_only 0 9]"
}
puts "READBACK END"
puts "readback: $cell [join $size { x }] um, [llength $lef_pins] pins (VDD, VSS and [expr {[llength $lef_pins] - 2}] signals) in both views"
