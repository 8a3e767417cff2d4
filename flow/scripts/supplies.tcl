# ============================================================================
# supplies.tcl  Supply connections of cells added after the grid
# ============================================================================

# Port, repair and scan buffers come after the power grid, and the flow joins
# them to VDD and VSS only in its final report
global_connect
