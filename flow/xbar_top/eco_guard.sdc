# The top's SDC for its third ECO round (make top-guard): the project's SDC, with the
# design's slew limit lowered by ECO_SLEW_GUARD_PS, so that the round repairs every pin
# within that band of sign-off's 200 ps as well as those over it. Only the round's own
# sessions read it; sign-off, the views and the other rounds read xbar_top.sdc.
source [file join [file dirname [file normalize [info script]]] xbar_top.sdc]
if {![info exists ::env(ECO_SLEW_GUARD_PS)]} {
  error "eco_guard.sdc: ECO_SLEW_GUARD_PS is not set"
}
set_max_transition [expr {200 - $::env(ECO_SLEW_GUARD_PS)}] [current_design]
