# Before global routing: room on the lowest layers
#
# Detailed routing reaches the cells' pins on M2 and M3. Run r3 kept half of
# M2 and 40% of M3 free and still ended the router's first iteration with
# 42,737 violations, most of them on M2, while M5 to M7 stayed nearly empty.
# Global routing now keeps 65% of M2 and half of M3 free and uses more of the
# layers above. The placer does not read these, since they are set here
# rather than at the floorplan.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-M7 0.15
