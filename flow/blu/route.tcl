# ROUTING LAYERS
# Signals and the clock stay on M7 and below, because M8 and M9 carry the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
