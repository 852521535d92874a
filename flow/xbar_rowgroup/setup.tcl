source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets run on M5 and M6, far below the platform's estimate of 51 ohm/um
set_wire_rc -clock -layers {M5 M6}

# The platform gives M8 no resistance, which stops the drop analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
