# The floorplan derates every routing layer by the platform's 0.25 and keeps that in the database.
# At that, 27 edges overflowed by one or two tracks at the mouth of the west bank channel, with 22%
# of the tracks used overall, so the lane is routed with 0.15.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
