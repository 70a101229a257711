{
  "top": "staurolite_tq",
  "files": [
    "rtl/tq_pkg.sv",
    "rtl/booth_coefficient_rom.sv",
    "rtl/booth_multiplier.sv",
    "rtl/booth_recoder.sv",
    "rtl/booth_squarer.sv",
    "rtl/carry_save_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/col_xform.sv",
    "rtl/compressor_4to2.sv",
    "rtl/compressor_tree.sv",
    "rtl/leading_zero_count.sv",
    "rtl/lvl_out.sv",
    "rtl/prefix_adder.sv",
    "rtl/quant.sv",
    "rtl/quant_lane.sv",
    "rtl/rd_est.sv",
    "rtl/reg_if.sv",
    "rtl/res_in.sv",
    "rtl/reset_sync.sv",
    "rtl/row_xform.sv",
    "rtl/sec_xform.sv",
    "rtl/secondary_lane.sv",
    "rtl/split_cmp.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/staurolite_tq.sv",
    "rtl/sync_bit.sv",
    "rtl/tq_ctrl.sv",
    "rtl/transpose_owner_check.sv",
    "rtl/wallace_tree.sv",
    "rtl/xform_lane.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeram7_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_staurolite_tq",
    "files": [
      "tb/tb_staurolite_tq.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stall_toggle",
      "+test=stall_runs",
      "+test=alternating",
      "+test=extremes",
      "+test=masks",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_stall",
      "+test=reset_ack"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
