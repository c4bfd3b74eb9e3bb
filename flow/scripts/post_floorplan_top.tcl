# After floorplan of the top: scan flops, partitions and pins

source flow/scripts/scan_replace.tcl
source flow/scripts/macro_place_top.tcl
source flow/scripts/place_pins.tcl
