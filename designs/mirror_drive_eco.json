{
  "top": "mirror_drive",
  "files": [
    "build/eco/rtl/sync_bit.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/cal_ram.sv",
    "build/eco/rtl/march_bist.sv",
    "build/eco/rtl/lane.sv",
    "build/eco/rtl/lane_quad.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/pulse_crossing.sv",
    "build/eco/rtl/field_buffer_ram.sv",
    "build/eco/rtl/field_buffer.sv",
    "build/eco/rtl/field_buffer_bist.sv",
    "build/eco/rtl/tile_receiver.sv",
    "build/eco/rtl/half_ownership.sv",
    "build/eco/rtl/field_sequencer.sv",
    "build/eco/rtl/weight_generator.sv",
    "build/eco/rtl/link_launch.sv",
    "build/eco/rtl/code_output.sv",
    "build/eco/rtl/ahb_slave.sv",
    "build/eco/rtl/register_bridge.sv",
    "build/eco/rtl/cal_fifo.sv",
    "build/eco/rtl/register_bank.sv",
    "build/eco/rtl/cal_loader.sv",
    "build/eco/rtl/field_control.sv",
    "build/eco/rtl/bist_control.sv",
    "build/eco/rtl/control_unit.sv",
    "build/eco/rtl/mirror_drive.sv"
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
      "build/eco/tb/mirror_drive_tb_pkg.sv",
      "build/eco/tb/mirror_drive_tb.sv"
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
      "+test=channel_park",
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
    "config": "flow/mirror_drive_eco/park.tcl",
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
