# Global route layer capacities of the lane partition (PRE_GLOBAL_ROUTE_TCL)
#
# With the platform's flat 0.25, the lane's global route put 49% of M2's
# capacity to use and 7% of M5's and M6's, and detailed routing spent most
# of its iterations on M2 spacing and end-of-line rules next to the cell
# pins. Less capacity on M2 and M3 moves the longer nets up to M4 to M6.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
