set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
