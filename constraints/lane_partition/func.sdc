# Lane partition, functional mode

# Clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Hold scan enable off, since functional operation never shifts
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Hold budget of the inputs
# Every input is driven from a register of the sketch or the top, whose
# clock to output at FF is about 20 ps, so inputs are held 20 ps past the
# reference edge. Flat timing checks the real paths.

# Sketch requests and accept, accept loop
# Requests must leave within 135 ps (clock to output and port buffer, 125 ps
# in the loop table, plus its 5% derate). The accept arrives at 900 ps: the
# sketch's 700 ps, 150 ps held for the refused-lane change and 50 ps of skew
# between partitions. That leaves 241 ps to the clock gate enables, which the
# first placement met with 88 ps to spare at 321 ps, so 80 ps moved to the
# sketch, whose request-to-accept path missed by 89 ps.
set requests [get_ports {req_bank[*] req_word[*] req_slot[*] req_tag[*]}]
set_output_delay {*}$core -max [expr {1176 - 35 - 135}] $requests
set_output_delay {*}$core -min 0 $requests
set_input_delay {*}$core -max 900 [get_ports accept]
set_input_delay {*}$core -min 20 [get_ports accept]

# Sketch returns
# Returns leave the sketch by 400 ps and cross the channel in 110 ps.
set returns [get_ports {ret_valid[*] ret_tag[*] ret_count[*]}]
set_input_delay {*}$core -max 510 $returns
set_input_delay {*}$core -min 20 $returns

# Tuple streams to and from the top's edge staging
# Both ends are flops: 235 ps on the sending side and 110 ps across.
set tuple_inputs [get_ports {in_valid in_key[*] in_row_id[*] out_ready}]
set tuple_outputs [get_ports {in_ready out_valid out_key[*] out_row_id[*] out_bucket[*] out_hot out_hot_index[*]}]
set_input_delay {*}$core -max 345 $tuple_inputs
set_input_delay {*}$core -min 20 $tuple_inputs
set_output_delay {*}$core -max [expr {1176 - 35 - 235}] $tuple_outputs
set_output_delay {*}$core -min 0 $tuple_outputs

# Offers and broadcasts of the hot-set table, and reset
set broadcasts [get_ports {least_estimate[*] cam_write_valid cam_write_index[*] cam_write_key[*] cam_clear \
  splitter_write_valid splitter_write_index[*] splitter_write_data[*] group_width[*] group_width_write rst_n}]
set offers [get_ports {offer_valid offer_key[*] offer_estimate[*] offer_hit offer_index[*] drained}]
set_input_delay {*}$core -max 345 $broadcasts
set_input_delay {*}$core -min 20 $broadcasts
set_output_delay {*}$core -max [expr {1176 - 35 - 235}] $offers
set_output_delay {*}$core -min 0 $offers

# Scan
set_input_delay {*}$core -max 353 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 20 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 353 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
