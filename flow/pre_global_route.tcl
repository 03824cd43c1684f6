# Routing layers

# Keep signals on M2 to M7 and the clock trees on M5 to M7, the layers that the
# clock wire estimate assumes. M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M5-M7

# Capacity that global routing may use on each layer. M2 carries the pin access of
# every cell and was where detailed routing of run 5 left most violations, at the
# platform's flat 0.25 and 22% use. Holding more of M2 and M3 back moves the long
# wires up before detailed routing starts. The placer does not see these values,
# since this script runs at the global-route stage only.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15

# the flow's extra hold margin at the macros, in case the written constraints lost it
source [file join [file dirname [info script]] macro_hold_margin.tcl]
