# M4 and M6 carry the band's long buses and few vias down to cell pins, so the global router holds back a smaller
# share of their tracks for the detailed router than of the lower layers.
set_global_routing_layer_adjustment M4 $::env(BAND_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(BAND_LAYER_ADJUSTMENT)

source [file join [file dirname [info script]] global_route_repair.tcl]
