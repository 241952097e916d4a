# Top-level settings

# Design
set design mirror_drive
set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist}
set partition lane_quad
set partition_count 4
set partition_macros {RM_IHPSG13_1P_1024x64_c2_bm_bist}
set scan_enable_port scan_en
set test_mode_port test_mode

# Synthesis
# The partition is hardened on its own and enters the top as a black box.
set black_boxes [list $partition]
set keep_modules {}
# Registers of these modules are never merged across instances.
set unmerged_modules {link_launch code_output}
set clock_gate_min_flops 4
set abc_delay_ps 8500

# Floorplan
set die_width 2650.0
set die_height 3650.0
# The margin holds the core ring.
set core_margin 20.0
set south_band_height 190.0
set row_height 3.78
set site_width 0.48
# A row is the partition's height plus one channel. The pitch is a whole number
# of Metal3 tracks so that every partition's pins stay on the top's tracks.
set row_pitch 859.74
set west_band_width 150.0
set spine_channel_width 110.0
set east_band_min_width 260.0
set channel_max_width 40.0
# The SRAM pairs of adjacent rows stand one cell row apart rather than abutting.
set sram_row_gap 3.78
set macro_halo_x 10.0
set macro_halo_y 20.0
set keepout_size 250.0
set keepout_top_layer TopMetal2

# Row-specific logic: the registers on the partition's link and code pins and on
# the row's DAC ports, and the clock gates named after the row, with its number as %d
set launch_pins {lk_*}
set code_pins {cd_*}
set launch_gate_pattern {g_row[%d].u_launch.u_*}
set code_gate_pattern {g_row[%d].u_code.u_*}
# Field-buffer SRAM of half h and row k, with index 4h + k
set sram_pattern {u_buffer.g_sram[%d].*}
set partition_pattern {u_quad%d}

# Pins
set pin_layer_vertical_edge Metal3
set pin_layer_horizontal_edge Metal2
set west_pins {ts_credit ts_data ts_frame ts_valid ts_rst_n}
set west_center_pins {ts_clk}
set west_span 300.0
set south_west_pins {scan_in scan_en test_mode}
set south_ahb_inputs {hclk hresetn hsel htrans hwrite hsize hburst hprot hmastlock hready haddr hwdata}
set south_center_pins {core_rst_n core_clk flash}
set south_ahb_outputs {hreadyout hresp irq hrdata}
set south_east_pins {scan_out}

# Power grid
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set grid_topmetal1_width 4.0
set grid_topmetal1_pitch 60.0
set grid_topmetal2_width 4.0
set grid_topmetal2_pitch 60.0
# Straps over each SRAM, close enough that every periphery supply pin is crossed.
set sram_strap_width 2.2
set sram_strap_pitch 25.2

# Placement
set place_density 0.35
set max_routing_layer TopMetal1
set scan_column_width 40.0
# Scan chains by clock domain: clock port, scan input and output bits
set scan_domains {
  core_clk {16 17 18 19}
  ts_clk   {20}
  hclk     {21}
}
# Scan bits that pass through to the partitions, four to each
set partition_scan_bits 4
# Flops that are the first stage of a synchronizer, each stitched just ahead of its second stage
set sync_first_stages {*.stage\[0\]_reg}

# Clock trees
# Clock nets route on Metal4 and Metal5, whose mean resistance and capacitance
# the estimates take from the tree onwards.
set clock_layers Metal4-Metal5
set clock_wire_resistance 6.6e-4
set clock_wire_capacitance 1.26e-4
set core_clock_port core_clk
set link_clock_port ts_clk
set fabric_clock_port hclk
set partition_clock_pin clk
set sram_core_clock_pins {A_BIST_CLK B_CLK B_BIST_CLK}
set sram_link_clock_pins {A_CLK}
# Liberty's fanout limit of 8 holds on every net of the trees, leaves included.
set clock_max_fanout 8
# Every buffer ahead of a clock gate switches on each edge, so each is the
# smallest that keeps its slew: buf_8 on the trunk, spine and feeds, buf_4 on
# the chains to the roots, and buf_1 for delay, which gives the most delay per
# unit of energy among the buffers (0.096 ns for 0.011 pJ at the typical corner).
# Trunk, spine and branch buffers stand this far apart at most.
set trunk_buffer sg13g2_buf_8
set trunk_step 500.0
set chain_buffer sg13g2_buf_4
set chain_step 400.0
# Roots closer together than this share a chain to their middle.
set root_cluster_size 500.0
# The buffer at a clock gate's clock pin or a leaf tree's input drives one pin.
set root_buffer sg13g2_buf_1
set free_buffer sg13g2_buf_2
set delay_buffer sg13g2_buf_1
# Delay of one delay buffer driving the next, at the slow corner, in ns
set clock_delay_unit 0.13
set trim_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
# Buffers behind a gate that clocks other gates switch only with that gate, so
# they are strong, which keeps the deepest roots from setting every root's delay.
set gate_chain_buffer sg13g2_buf_8
# Sinks of one gate or of a group's ungated registers that spread wider are
# split among clones or buffers, so that each leaf tree stays compact.
set clock_cluster_size 500.0
# Each row tap stands this far west of its partition's clock pin.
set tap_offset 25.0
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4}
set cts_root_buffer sg13g2_buf_4
# Leaf trees behind a gate are upsized a step, for the same reason.
set gated_leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set cts_buffer_distance 200
# The slowest root of a domain gets this many delay buffers' worth of delay, so
# that every root has at least one delay buffer to size.
set clock_trim_reserve 1.0
# Late derate of the constraints, which flat timing applies inside the partitions
set clock_late_derate 1.05

# Timing repair
set setup_margin 0.05
set hold_margin 0.05
# Extraction found the long nets up to 0.6 ns slower than the global routes did.
set grt_setup_margin 0.3
# Hold on the routes, global and extracted, is repaired to this, since rerouting
# the repaired nets cost up to 0.09 ns of it.
set routed_hold_margin 0.1
# Setup on the extracted routes is repaired to this. The nets of the cells that
# the repair adds are estimated from placement, and the long ones among them,
# on the core reset's tree, routed up to 0.28 ns slower than estimated.
set routed_setup_margin 0.3
# Outputs slower than this on paths that miss setup get a buffer beside their driver.
set slow_driver_slew 0.5
set slow_driver_buffer sg13g2_buf_8
# Slew and load are repaired to these percentages below the Liberty limits, so
# that legalization, routing and extraction stay within them. The SRAM inputs'
# 0.38 ns slew limit at the fast corner binds too, so both corners are loaded.
set design_slew_margin 30
set design_cap_margin 20
# Extraction found nets up to 1.7 times heavier than their global routes.
set grt_cap_margin 40
# On the extracted routes only the nets that the repairs split or add are
# estimates, so the margins there are narrow and leave the routed nets alone.
set routed_slew_margin 10
set routed_cap_margin 10

# Routing
# Metal2 and Metal3 carry most pin access, so global routing leaves them spare
# capacity and the detailed router converges sooner.
set grt_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set antenna_rounds 3
# On the routed wires the last repair works to this margin, in percent, since
# OpenROAD reads an SRAM input's ratio up to about 10% low.
set routed_antenna_margin 15
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
