# Layer capacity for global routing
# M2 and M3 carry the pin access of the densely placed channels, so global routes are kept
# off most of their tracks and go up to M4 and M5, which had room at the first routing pass.
# The placer reads the floorplan's adjustment, so these are set here, for routing alone.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
