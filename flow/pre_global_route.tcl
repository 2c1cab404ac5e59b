# Global route layer adjustments

# Reserve more of M2 and M3, where the cells' pins are reached and where detailed routing met most of its
# end-of-line and short markers (run r06), and give the upper layers, which global routing left under 20% used,
# more of the long wires. Set here and not in the floorplan, so that routability-driven placement keeps the
# platform's uniform figure.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
