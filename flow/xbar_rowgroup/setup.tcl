source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets run on M5 and M6, far below the platform's estimate of 51 ohm/um
set_wire_rc -clock -layers {M5 M6}
