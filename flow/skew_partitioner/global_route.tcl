# Global route layers of the top (PRE_GLOBAL_ROUTE_TCL)

# Open M8 to the router with no capacity
# The global router closes the top routing layer over any block that is
# obstructed on the layer just below it. Both partitions obstruct all of M6,
# so with M7 on top the router sees no M7 over them, although only the power
# straps use it there. With M8 on top and derated to nothing, M7 keeps its
# tracks over the partitions and no signal is given M8. The detailed route
# sets M7 on top again. The M8 derating holds only after set_routing_layers.
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M2-M7 0.25
# Horizontal tracks over the north strip
# The hot-set table's crossings overflowed 10 gcells on M2, M4 and M6 at a
# 0.25 derating, with the top's layers 9 to 36% used in all: the upper
# horizontal layers keep more of their tracks.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.10
# On the top's fifth and sixth builds the router's own congestion reports
# after 10 and 15 extra iterations held only the north strip's east end
# (x 255 to 287 um): about 90 gcells one horizontal track short at 22 to 25
# tracks (runs/top_rebuild_5.rst). M2 keeps more of its tracks there.
set_global_routing_layer_adjustment M2 0.18
set_global_routing_layer_adjustment M8 1.0

# Non-default rules of the gated branches
# In the tree database of the seventh build, 30 splitter clocks of the
# register bank and 16 key clocks of the hot-set table ran their ruled roots
# 30 to 60 um across the north strip's east end, x 245 to 306 um; that is
# where the router's congestion reports put every remaining overflow
# (horizontal, one track short), and the splitter clocks' rules were the ones
# it took back first (runs/top_rebuild_6.rst). A gated branch of two nets
# keeps default spacing; the trees of the clock ports and the strips keep
# their rules.
source [file normalize flow/backend/gated_branch_rules.tcl]
