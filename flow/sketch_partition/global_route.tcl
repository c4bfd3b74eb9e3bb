# Global route layer capacities of the sketch partition (PRE_GLOBAL_ROUTE_TCL)
#
# With the platform's flat 0.25, the sketch's global route put 48% of M2's
# capacity to use and 15% of M5's, and the first detailed route iteration
# left 43,000 violations, most of them M2 end-of-line keep-outs next to the
# cell pins. Less capacity on M2 and M3 moves the longer nets up to M4 to
# M6. The lane's settings (0.60 on M2, 0.30 on M4) left 76 to 161 gcells of
# horizontal overflow between the macro rows after 30 extra iterations, so
# M2 keeps more of its tracks here and M4 and M6 take the rest.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15

# Repair after the first route (global_route_repair.tcl)
# The stock repair's incremental routes stop on any overflow. On the build of
# commit d8f6bb8 the route after its timing repair ended with one track of
# overflow in one cell (GRT-0116), where the first route had none. The
# repair therefore runs in global_route_repair.tcl, whose incremental routes
# may leave overflow, and which routes the nets of each overflowing cell
# again and stops on any overflow left.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# Non-default rules of the gated branches
# On the tree stage of commit 3ea229d the route after the repair left one
# track of overflow in one cell, and routing that cell's nets again or
# spreading its cells moved it to a neighbouring cell; every such cell
# carried root nets of gated branches under the tree's rule of double
# spacing (runs/sketch_global_route_3.rst). The sketch has 408 gated
# branches (return slots and queue entries), each with two ruled nets; they
# keep default spacing, as at the top, and the register trees keep their
# rules.
source [file normalize flow/backend/gated_branch_rules.tcl]
