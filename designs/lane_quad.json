{
  "top": "lane_quad",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/cal_ram.sv",
    "rtl/march_bist.sv",
    "rtl/lane.sv",
    "rtl/lane_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mirror_drive_tb",
    "files": [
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
      "rtl/mirror_drive.sv",
      "tb/mirror_drive_tb_pkg.sv",
      "tb/mirror_drive_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_quad0",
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
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mirror_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane_quad/setup.tcl",
    "sdc": [
      "flow/lane_quad/func.sdc"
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
