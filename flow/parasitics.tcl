# Wire parasitics for estimation

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed.
set_wire_rc -clock -layer M5

# Give M8 and M9 a resistance, because the platform leaves them without one and the drop analysis then stops.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
