# Detailed route layers of the top (PRE_DETAIL_ROUTE_TCL)

# Put M7 back on top
# The global route left M8 as the block's top routing layer, and the
# detailed router takes its layers from there. M8 and M9 carry the power
# mesh. The router stops on any guide above M7 (DRT-0155), so the global
# route must leave M8 empty.
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
