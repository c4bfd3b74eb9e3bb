# Skew partitioner top, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Mode
# Hold scan enable on, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, so the reset pin bypasses the synchronizers
set_case_analysis 1 [get_ports test_mode]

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

# Every port, 30% of the shift period, on the clock of its chain
set core_inputs [get_ports {in*_valid in*_key[*] in*_row_id[*] out*_ready scan_en test_mode scan_in[0] scan_in[1] \
  scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] \
  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$fabric -max 3000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n scan_in[18]}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n scan_in[18]}]
set core_outputs [get_ports {in*_ready out*_valid out*_key[*] out*_row_id[*] out*_bucket[*] out*_hot out*_hot_index[*] \
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] \
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$fabric -max 3000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[18]}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[18]}]

# Core reset, asserted asynchronously; in test mode it drives reset directly
# As in func, an input delay of 0 on the clock itself gives the bounded
# paths a start.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 3000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# In test mode the reset also reaches the tuple ready outputs through logic
# alone. Such a path gets the input's 3000 ps and the output's 3000 ps of
# shift budget, as a path from a timed input to an output would.
set_max_delay 6000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_outputs

# Crossings between the AHB-Lite slave and the core, bounded as in func
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The fabric reset enters the core's synchronizer of the fabric-reset flag.
# In func its bound of one fabric_clk period leaves 1400 ps to the path after
# the 1100 ps input delay; here the same 1400 ps count from the shift input
# delay of 3000 ps.
set_max_delay 4400 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
