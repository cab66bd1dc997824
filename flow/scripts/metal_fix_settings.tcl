# Settings of the metal fix

# Spare cells
set metal_fix_cluster spare_u_ring_node_0

# Layers of the fix
# The masks from Metal4 up are made with the base layers, so new wires keep
# to Metal2 and Metal3 and reach the pins on Metal1.
set metal_fix_layer_min Metal2
set metal_fix_layer_max Metal3
set metal_fix_layers {Metal1 Via1 Metal2 Via2 Metal3}
set metal_fix_route_adjustments {Metal2 0.65 Metal3 0.5}

# Scratch files of the held routing
set metal_fix_work $::env(RESULTS_DIR)/metal_fix
