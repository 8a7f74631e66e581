{
  "top": "misty_top",
  "files": [
    "rtl/common/misty_pkg.sv",
    "rtl/common/misty_clock_gate.sv",
    "rtl/common/misty_sram.sv",
    "rtl/common/misty_reset_sync.sv",
    "rtl/common/misty_cos_rom.sv",
    "rtl/common/misty_entropy_rom.sv",
    "rtl/common/misty_exp2_rom.sv",
    "rtl/common/misty_recip_rom.sv",
    "rtl/slice/misty_lane.sv",
    "rtl/slice/misty_moments.sv",
    "rtl/slice/misty_post_update.sv",
    "rtl/slice/misty_table_gen.sv",
    "rtl/slice/misty_slice_ctrl.sv",
    "rtl/slice/misty_slice.sv",
    "rtl/top/misty_clk_rst.sv",
    "rtl/top/misty_shot_if.sv",
    "rtl/top/misty_shot_ctrl.sv",
    "rtl/top/misty_reduce.sv",
    "rtl/top/misty_decide.sv",
    "rtl/top/misty_grid_ctrl.sv",
    "rtl/top/misty_delay_table.sv",
    "rtl/top/misty_shot_log.sv",
    "rtl/top/misty_axi_regs.sv",
    "rtl/top/misty_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407407,
      "target_ns": 0.7407407
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.4814815,
      "target_ns": 1.4814815
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "misty_tb",
    "files": [
      "tb/misty_axi_host.sv",
      "tb/misty_log_sink.sv",
      "tb/misty_sequencer.sv",
      "tb/misty_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_xfer +verilator+rand+reset+2",
      "+test=reset_axi",
      "+test=reset_order",
      "+test=axi",
      "+test=stream",
      "+test=review",
      "+test=edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/misty_model.py",
  "macros": [
    {
      "name": "misty_slice"
    },
    {
      "name": "fakeram_256x128"
    },
    {
      "name": "fakeram_256x64"
    },
    {
      "name": "fakeram7_256x32"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/macros/fakeram7_64x256.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/misty_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
