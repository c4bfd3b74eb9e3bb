# After floorplan: scan flops and pins

source flow/scripts/scan_replace.tcl
source flow/scripts/place_pins.tcl
