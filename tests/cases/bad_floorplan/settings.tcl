# Flow settings that break the slice's floorplan targets
set target_utilization 0.70
set outline_aspect 1.0
set top_routing_layer M7
set pin_layer M4
