# ============================================================================
# pre_global_route.tcl : clock trunks on the upper routing layers
# ============================================================================

# Trunk nets of the clock trees, those that reach no register, are kept on
# the level's two highest layers, which have a third of M2's resistance.
# Left to the router they took lower layers, and the top's routed tree came
# out about a quarter slower than the tree builder's estimate.
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
