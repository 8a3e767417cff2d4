# ============================================================================
# parasitics.tcl  Layer and wire RC estimates for every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform has no resistance on M8 and M9, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01

# Clock nets are routed on M5 and above, so estimate them with M5
set_wire_rc -clock -layer M5
