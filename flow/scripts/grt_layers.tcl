# ============================================================================
# grt_layers.tcl  Global-route capacity of the signal layers
# ============================================================================

set_global_routing_layer_adjustment M2-M7 0.25
