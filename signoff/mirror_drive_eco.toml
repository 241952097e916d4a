include = "signoff/mirror_drive.limits.toml"
design = "designs/mirror_drive_eco.json"

[files]
synth = "build/mirror_drive_eco/1_synth.v"
odb = "build/mirror_drive_eco/6_fill.odb"
gds = "build/mirror_drive_eco/6_fill.gds"

# The kit's density rules, on the GDS that holds the filled partitions and SRAMs
[decks]
density = true

# The release 1.1 top is the ECO's start
[frozen]
start = "build/mirror_drive/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[mode]]
name = "func"
sdc = ["flow/mirror_drive/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mirror_drive/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name = "lane_quad"
lef = "build/lane_quad/lane_quad.lef"
gds = "build/lane_quad/6_fill.gds"
lib = { slow = "build/lane_quad/lane_quad_slow.lib", typical = "build/lane_quad/lane_quad_typ.lib", fast = "build/lane_quad/lane_quad_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the test inputs low"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "ts_credit"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 20.0]

[[allow]]
what = "unread_input"
names = ["hmastlock", "hburst", "hprot", "htrans[0]"]
reason = "the AHB-Lite slave handles bursts as single transfers and takes no protection or lock attributes, as the interface specification states"

[[allow]]
what = "constant_output"
names = ["hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register of the map has these bits, so they always read 0"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["flash"]
to = ["u_control.u_field_control.u_flash_sync.stage[*]_reg"]
reason = "flash is an asynchronous trigger from the laser, taken through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["fill_toggle[*]_reg", "free_toggle[*]_reg", "hold_reg", "hold_acknowledge_reg"]
reason = "half ownership and the BIST hold pass between link and core as two-phase toggles and levels through two-stage synchronizers, as the protocol models check"

[[crossing]]
scheme = "synchroniser"
from = ["u_error_crossing.request_reg", "u_error_crossing.acknowledge_reg"]
reason = "the receiver's protocol-error pulses cross into the core domain by a request and acknowledge handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_register_bridge.request_toggle_reg", "u_control.u_register_bridge.acknowledge_toggle_reg"]
reason = "register accesses cross between fabric and core by a toggle request and acknowledge handshake, the request through three stages so that a fabric reset's change reaches the core after the core's copy of that reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_cal_fifo.write_gray[*]_reg", "u_control.u_cal_fifo.read_gray[*]_reg"]
reason = "Gray-coded pointers of the calibration FIFO, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.irq_pending_reg"]
reason = "the interrupt level is taken into the fabric domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.access_index[*]_reg", "u_control.access_wdata[*]_reg", "u_control.access_write_reg"]
reason = "address, write flag and write data of a register access are held in the fabric domain, outside its reset, from the request until the core has acknowledged it, and the core decodes them only in the edge that serves the request, which a fabric reset does not move"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_register_bridge.held_rdata[*]_reg"]
to = ["u_control.bridge_rdata[*]_reg"]
reason = "read data is held in the core domain, outside its reset, and captured in the fabric domain when the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_cal_fifo.storage[*]_reg"]
to = ["load_data[*]_reg", "u_control.u_cal_loader.even_word[*]_reg"]
reason = "FIFO words are kept outside the fabric reset and read only behind the synchronized write pointer, so a word is stable from its write until the core's copy of the fabric reset clears the read side"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage[*]_reg", "u_core_reset_copy.stage[*]_reg", "u_control.u_core_reset_copy.stage[*]_reg"]
reason = "the core reset is released through its own synchronizer, and its copies in the link and fabric domains are two-stage synchronizers used as synchronous clears"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ts_rst_n"]
to = ["u_link_reset.stage[*]_reg", "u_link_reset_copy.stage[*]_reg"]
reason = "the link reset is released through its own synchronizer, and its copy in the core domain is a two-stage synchronizer used as a synchronous clear"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_control.u_fabric_reset_sync.stage[*]_reg", "u_control.u_fabric_reset_copy.stage[*]_reg"]
reason = "the fabric reset is released through its own synchronizer, and its copy in the core domain is a two-stage synchronizer used as a synchronous clear"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ts_rst_n", "hresetn"]
reason = "in test mode the reset synchronizers are bypassed and the reset ports, held inactive during shift, drive the flops directly"

# Power of the top's clock trees at the typical corner on the bench's workload
[[goal]]
figure = "clock_power_mw"
max = 5.0

# ECO size: new cells only, placed around the start's cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 477

# Feed points of the pad ring's supplies, two on each edge of the core ring
[power]
sources.VDD = [["TopMetal2", 885.0, 8.68], ["TopMetal2", 1765.0, 8.68], ["TopMetal2", 885.0, 3646.58], ["TopMetal2", 1765.0, 3646.58], ["TopMetal1", 6.16, 1217.0], ["TopMetal1", 6.16, 2433.0], ["TopMetal1", 2643.92, 1133.0], ["TopMetal1", 2643.92, 2266.0]]
sources.VSS = [["TopMetal2", 885.0, 15.68], ["TopMetal2", 1765.0, 15.68], ["TopMetal2", 885.0, 3639.58], ["TopMetal2", 1765.0, 3639.58], ["TopMetal1", 13.16, 1217.0], ["TopMetal1", 13.16, 2433.0], ["TopMetal1", 2636.92, 1133.0], ["TopMetal1", 2636.92, 2266.0]]
