# Power grid of the top

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the strips, M7 straps over everything, M8 and M9 mesh
# Rows exist only in the strips and channels, so the rails end at the
# partitions; their M5 and M6 are cut around the partitions' obstructions.
# The M9 straps are the supply pins, where the bumps land
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.32 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.32 -pitch 21.6 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The deck wants wider via spacing than pdngen's default arrays above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins join the M7 straps
# The halo is 0.27 um below and above the partitions (left, bottom, right,
# top). At 0.54 um the M5 straps of the strips and channels stopped short of
# the rows' outer rails 0.54 um from the partitions, whose VSS rails then
# reached the mesh only at the die's side strips (static drop 20.1% on the
# rebuilt top; make layout-check, rail_vias). At 0.27 um the straps reach
# those rails, and no row moves.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lane_partition sketch_partition} \
  -orient {R0} -halo {0.54 0.27 0.54 0.27}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
