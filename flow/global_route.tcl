# Layers and capacity for the global route

# Signals keep to M2-M7 with a quarter of each layer's tracks held back for the detailed router.
# Clock nets above the leaf buffers stay on M6 and M7, and the leaf nets go where their pins are.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
