# Signals and the clock trunk up to TopMetal1. TopMetal2 is the chip grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# The margins carry long buses on Metal3 and Metal5, so those keep most of
# their tracks. Metal2 is kept light beside the cell pins.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1
