# Sketch partition, functional mode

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

# The counter macro has a typical view only, so its delays get 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Lane requests, accept loop
# The requests leave the lane's flops within 135 ps (clock to output and port
# buffer, 125 ps in the loop table, plus its 5% derate). The accept must reach
# the lane pins by 700 ps: 565 ps for the run to the accept logic, the logic
# and the run back. The lane assumes 150 ps more for the refused-lane change
# and 50 ps of skew between partitions, so the loop closes at 1,141 ps. The
# first placements moved 80 ps from the lane's fanout to this side.
set requests [get_ports {lane*_req_bank[*] lane*_req_word[*] lane*_req_slot[*] lane*_req_tag[*]}]
set_input_delay {*}$core -max 135 $requests
set_input_delay {*}$core -min 0 $requests
set_output_delay {*}$core -max [expr {1176 - 35 - 700}] [get_ports lane*_accept]
set_output_delay {*}$core -min 0 [get_ports lane*_accept]

# Lane returns
# Returns leave flops and must be at the pins by 400 ps. The return port flops
# gather eight banks spread over the whole partition width, so they cannot all
# sit beside their pins: the first placement needed 356 ps. The lane then has
# 631 ps after the channel, for a tag decode and a write enable.
set returns [get_ports {lane*_ret_valid[*] lane*_ret_tag[*] lane*_ret_count[*]}]
set_output_delay {*}$core -max [expr {1176 - 35 - 400}] $returns
set_output_delay {*}$core -min 0 $returns

# Clear handshake and reset from the top
# Both come from top flops: 235 ps to the top's pin and 110 ps across.
set_input_delay {*}$core -max 345 [get_ports {clear_hold rst_n}]
set_input_delay {*}$core -min 0 [get_ports {clear_hold rst_n}]
set_output_delay {*}$core -max [expr {1176 - 35 - 235}] [get_ports clear_done]
set_output_delay {*}$core -min 0 [get_ports clear_done]

# Scan
set_input_delay {*}$core -max 353 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 353 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
