# Skew partitioner top, functional mode

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Mode
# Hold scan enable off, since functional operation never shifts
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so the reset synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The counter macros have a typical view only, so their delays get 10% on each
# side. In the top's own flow they sit inside the sketch's timing model.
set counter_macros [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $counter_macros]} {
  set_timing_derate -early 0.90 -cell_delay $counter_macros
  set_timing_derate -late 1.10 -cell_delay $counter_macros
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Tuple streams, the shuffle fabric at the south edge
set tuple_inputs [get_ports {in*_valid in*_key[*] in*_row_id[*] out*_ready}]
set tuple_outputs [get_ports {in*_ready out*_valid out*_key[*] out*_row_id[*] out*_bucket[*] out*_hot out*_hot_index[*]}]
set_input_delay {*}$core -max 470 $tuple_inputs
set_input_delay {*}$core -min 0 $tuple_inputs
set_output_delay {*}$core -max 470 $tuple_outputs
set_output_delay {*}$core -min 0 $tuple_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Fabric reset, the AHB-Lite HRESETn, released on fabric_clk and used there as
# a synchronous reset
set_input_delay {*}$fabric -max 1100 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# Core reset
# Asserted asynchronously, so it has no clock. It reaches the reset
# synchronizer, the tuple port stages and, through logic alone, inL_ready.
# The bound keeps each of these paths within one core cycle. An input delay
# of 0 gives the paths a start, and the bound then times them in place of the
# clock. The synchronizer's output is a register path to every core flop and
# is timed as such. The input delay is set on the clock itself: with the mean
# arrival's reference pin, the pin's clock latency would be added to every
# path from the reset, which -ignore_clock_latency does not take off
# (core_rst_n to in3_ready at -269.6 ps on a trial tree, 286 ps of logic).
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Scan, 30% of the period of each chain's clock
set core_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] \
  scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] \
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] \
  scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$core -max 353 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 353 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 750 [get_ports {scan_in[18]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$fabric -max 750 [get_ports {scan_out[18]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[18]}]

# Crossings between the AHB-Lite slave and the core
# Fabric to core: request toggle, held address, write data and direction, and
# the fabric reset flag. The held fields are stable before the toggle flips
# and are sampled two core cycles after it, so one core period bounds them.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The fabric reset flag needs only to reach the core before the request
# toggle that the same reset clears at the next fabric_clk edge, and the
# toggle passes one core stage more. Bounding it to that edge, 2500 ps after
# the reference edge, leaves 1400 ps after the 1100 ps input delay.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_clocks core_clk]

# Core to fabric: acknowledge toggle, held read data and the core-in-reset
# flag. The read data is held from before the acknowledge until the next
# request, and the fabric reads it two fabric cycles after the toggle.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
