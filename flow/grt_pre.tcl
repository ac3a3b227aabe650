# Before global routing: room on the lowest layers
#
# Run r2 routed globally with the platform's 25% adjustment on every layer and
# used 47% of M2 and 36% of M3 against 8% of M5 and 0.3% of M7. Its detailed
# route ended the first iteration with 51,800 violations, most of them on M2
# and M3, where the cells' pins are reached. Global routing now keeps half of
# M2 and 40% of M3 free, which moves wires to M4 to M7. The placer does not
# read these, since they are set here rather than at the floorplan.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
