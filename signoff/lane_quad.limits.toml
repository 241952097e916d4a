kind = "block"
kit = "ihp-sg13g2"
cells = 19400

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[goal]]
figure = "die_area_um2"
max = 860000
