# Metal2 carries most cell pins, so global routing keeps it the emptiest.
# Metal3 and Metal5 are the only layers that leave a channel, and about 200
# nets pass each mouth, so they keep most of their tracks. A Metal3
# adjustment of 0.5 left a mouth about 180 tracks and sent the rest over the
# macros, where nothing could be routed.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0

# The clock runs on the two upper layers, which have a third of the
# resistance of Metal2 and Metal3, to keep the insertion delay within 3 ns.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
