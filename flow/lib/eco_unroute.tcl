# Removes the wires of the nets on the pins listed in ECO_ACCESS_PINS (one INSTANCE/PIN a
# line, as DRT-1231 names them) from the database ECO_UNROUTE_DB, and writes it back.
# flow/lib/eco_access_retry.sh runs it on an ECO round's input between starts, so that the
# round's detailed routing routes those nets again from their guides. Fails on a pin,
# instance or signal net that it cannot find.
read_db $::env(ECO_UNROUTE_DB)
set block [ord::get_db_block]
set stream [open $::env(ECO_ACCESS_PINS)]
set lines [split [read $stream] "\n"]
close $stream
set count 0
foreach line $lines {
  set pin [string trim $line]
  if {$pin eq ""} {
    continue
  }
  set cut [string last / $pin]
  if {$cut < 1} {
    error "eco_unroute: $pin names no instance"
  }
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_unroute: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
    error "eco_unroute: no signal net on $pin"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_unroute: $pin, net [$net getName] ([llength [$net getITerms]] pins) loses its wires"
  incr count
}
if {!$count} {
  error "eco_unroute: no pin in $::env(ECO_ACCESS_PINS)"
}
write_db $::env(ECO_UNROUTE_DB)
