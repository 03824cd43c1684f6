# Routing layers

# Keep signals on M2 to M7 and the clock trees on M5 to M7, the layers that the
# clock wire estimate assumes. M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M5-M7
