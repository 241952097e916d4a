{
  "top": "mirror_drive",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/cal_ram.sv",
    "rtl/march_bist.sv",
    "rtl/lane.sv",
    "rtl/lane_quad.sv",
    "rtl/reset_sync.sv",
    "rtl/pulse_crossing.sv",
    "rtl/field_buffer_ram.sv",
    "rtl/field_buffer.sv",
    "rtl/field_buffer_bist.sv",
    "rtl/tile_receiver.sv",
    "rtl/half_ownership.sv",
    "rtl/field_sequencer.sv",
    "rtl/weight_generator.sv",
    "rtl/link_launch.sv",
    "rtl/code_output.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_bridge.sv",
    "rtl/cal_fifo.sv",
    "rtl/register_bank.sv",
    "rtl/cal_loader.sv",
    "rtl/field_control.sv",
    "rtl/bist_control.sv",
    "rtl/control_unit.sv",
    "rtl/mirror_drive.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ts_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mirror_drive_tb",
    "files": [
      "tb/mirror_drive_tb_pkg.sv",
      "tb/mirror_drive_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_link",
      "+test=cal_flash",
      "+test=bist",
      "+test=reset_fabric",
      "+test=reset_sweep",
      "+test=first_cycle",
      "+test=registers",
      "+test=link_errors",
      "+test=field_abort",
      "+test=cal_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mirror_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "lane_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mirror_drive/setup.tcl",
    "sdc": [
      "flow/mirror_drive/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
