# LAYERS OF THE CLOCK NETS AT GLOBAL ROUTE, TOP
# The floorplan stage stored the clock layer range of config.mk in the database; the routing stages
# take the range of route.mk (MIN_CLK_ROUTING_LAYER to MAX_ROUTING_LAYER), which the global router
# gives to the clock nets that drive no register's clock pin.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {what level} [list lowest [$block getMinLayerForClock] highest [$block getMaxLayerForClock]] {
  puts "clock layers: $what [[$tech findRoutingLayer $level] getName]"
}
if {[[$tech findRoutingLayer [$block getMinLayerForClock]] getName] ne $::env(MIN_CLK_ROUTING_LAYER)} {
  error "top_grt_layers: the clock layer range did not take"
}
