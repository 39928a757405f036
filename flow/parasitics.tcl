# Wire parasitics for estimation

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires with the layer mix that the router gave the tree of run c1 (M2 33%, M3 32%, M4 19%, M5 16%),
# because estimates on M5 alone balanced the tree to 32 ps of skew that read 50 ps once routed (runs/r19).
set_wire_rc -clock -resistance 3.392E-02 -capacitance 1.738E-01

# Give M8 and M9 a resistance, because the platform leaves them without one and the drop analysis then stops.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
