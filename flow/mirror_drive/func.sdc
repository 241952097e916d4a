# Mirror-drive top, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core -period 10.0 [get_ports core_clk]
create_clock -name link -period 10.0 [get_ports ts_clk]
create_clock -name fabric -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks {core link fabric}]
set_clock_uncertainty -hold 0.05 [get_clocks {core link fabric}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Functional use holds scan_en low, so every flop takes its D input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional use holds test_mode low, so the reset synchronizers are in the reset paths.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# A timing view leaves out the clock ports' drivers, since the model would add
# their delay to every arc and the chip's own clock buffers drive those ports.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk ts_clk hclk}]
}
set_load 0.02 [all_outputs]

# Core: DAC channels
set core_outside [at_mean_arrival core]
set dac_outputs [get_ports {dac*_code[*] dac*_load}]
set_output_delay {*}$core_outside -max 3.5 $dac_outputs
set_output_delay {*}$core_outside -min 0.0 $dac_outputs

# Core: scan chains of the top and the partitions
# Idle in this mode, but the flops' scan inputs keep their timing checks.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core_outside -max 5.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 5.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Link: tile stream
# The rasterizer forwards ts_clk with the data, so the budget counts from the
# clock's own pin rather than from the registers' mean arrival.
set tile_inputs [get_ports {ts_valid ts_frame ts_data[*]}]
set_input_delay -clock link -max 5.0 $tile_inputs
set_input_delay -clock link -min 0.0 $tile_inputs

# Link: credit return and scan chain
set link_outside [at_mean_arrival link]
set_output_delay {*}$link_outside -max 5.0 [get_ports ts_credit]
set_output_delay {*}$link_outside -min 0.0 [get_ports ts_credit]
set_input_delay {*}$link_outside -max 5.0 [get_ports {scan_in[20]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$link_outside -max 5.0 [get_ports {scan_out[20]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[20]}]

# Fabric: AHB-Lite
set fabric_outside [at_mean_arrival fabric]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Fabric: interrupt, sampled by the fabric on hclk like the bus outputs
set_output_delay {*}$fabric_outside -max 9.0 [get_ports irq]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports irq]

# Fabric: scan chain
set_input_delay {*}$fabric_outside -max 10.0 [get_ports {scan_in[21]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[21]}]
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {scan_out[21]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[21]}]

# Asynchronous inputs
# flash and the three resets have no clock at the board. Each enters a synchronizer,
# a reset synchronizer or a reset copy, so only its delay is bounded, to one core period.
set async_inputs [get_ports {flash core_rst_n ts_rst_n hresetn}]
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
# The same inputs have no launching clock, so they have no hold check.
set_false_path -hold -from $async_inputs

# Clock crossings
# core, link and fabric are asynchronous. Every crossing enters a synchronizer or is
# held stable behind a synchronized handshake, so each is bounded to the faster period.
# Core to link: free toggles of the half ownership and the BIST hold request.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core] -to [get_clocks link]
# Core to link has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core] -to [get_clocks link]
# Link to core: fill toggles, the hold acknowledge and the receiver's error pulse.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link] -to [get_clocks core]
# Link to core has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks link] -to [get_clocks core]
# Core to fabric: register read data with its acknowledge, FIFO read pointer and interrupt.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core] -to [get_clocks fabric]
# Core to fabric has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core] -to [get_clocks fabric]
# Fabric to core: register requests with their held address and data, FIFO words and write pointer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fabric] -to [get_clocks core]
# Fabric to core has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks fabric] -to [get_clocks core]
