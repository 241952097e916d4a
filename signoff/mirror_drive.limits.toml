kind = "block"
kit = "ihp-sg13g2"
cells = 13000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "link"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fabric"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["ts_valid", "ts_frame", "ts_data*"]
modes = ["func"]
input_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["func"]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_read_to_code_cycles"
max = 13

[[goal]]
figure = "bench_field_cycles"
max = 1024

[[goal]]
figure = "bench_reload_cycles"
max = 1100

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
