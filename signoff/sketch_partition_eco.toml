# Sketch partition, fairness ECO revision
include = ["signoff/sketch_partition.limits.toml", "signoff/sketch_partition_shared.toml"]
design = "designs/sketch_partition_eco.json"
patience = 2

[files]
synth = "build/sketch_partition_eco/synth.v"
odb = "build/sketch_partition_eco/final.odb"
gds = "build/sketch_partition_eco/final.gds"

# The netlist edit adds cells on the routed base and moves none. Fillers
# around the new cells are taken out for the legalizer and the gaps filled
# again, and the four new flops join an existing clock leaf.
[frozen]
start = "build/sketch_partition/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*", "u_accept_logic.refused_last*"]
reason = "Fillers near the new cells are replaced around them, and the refused_last flops are the ECO's new clock sinks on the room flags' leaf."

# The specification allows at most 400 cells added or moved in the sketch
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
