# The channel between the SRAM rows carries every bank's buses east-west on Metal3 and Metal5,
# the only horizontal signal layers. With 0.3 taken off every layer, global routing overflowed
# there by 949 tracks, with 0.15 on Metal3 to Metal5 by 139, and every overflowing edge still had
# free tracks (runs, first route). Metal2 keeps 0.3 for the cells' pin access.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-Metal5 0.15
set_routing_layers -signal Metal2-Metal5
