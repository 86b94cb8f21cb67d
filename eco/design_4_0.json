{
  "top": "tbf",
  "files": [
    "rtl/tbf_apb.sv",
    "rtl/tbf_bin_broadcast.sv",
    "rtl/tbf_sync.sv",
    "rtl/tbf_cdc_handshake.sv",
    "rtl/tbf_core_status.sv",
    "rtl/tbf_crossbar.sv",
    "rtl/tbf_fft_csa_tree.sv",
    "rtl/tbf_fft_eighth_turn.sv",
    "rtl/tbf_fft_minus_j.sv",
    "rtl/tbf_macro_clock_gate.sv",
    "rtl/tbf_sram_tp_128x64.sv",
    "rtl/tbf_sram_tp_128x64_gated.sv",
    "rtl/tbf_sram_tp_32x46.sv",
    "rtl/tbf_sram_tp_64x64.sv",
    "rtl/tbf_fft_stage.sv",
    "rtl/tbf_fft_twiddle.sv",
    "rtl/tbf_fft.sv",
    "rtl/tbf_sram_sp_256x64.sv",
    "rtl/tbf_input_buffer.sv",
    "rtl/tbf_clock_gate.sv",
    "rtl/tbf_regs.sv",
    "rtl/tbf_reorder.sv",
    "rtl/tbf_reset_sync.sv",
    "rtl/tbf_rotator.sv",
    "rtl/tbf_sram_sp_64x256.sv",
    "rtl/tbf_slope_table.sv",
    "rtl/tbf_weight_lane.sv",
    "rtl/tbf_weight_gen.sv",
    "rtl/tbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_apb",
      "period_ns": 5,
      "target_ns": 5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbf_tb",
    "files": [
      "tb/tbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=phases",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=slope_abort",
      "+test=error_counts",
      "+test=gap",
      "+test=remap",
      "+test=apb_errors",
      "+test=resets",
      "+test=link_test"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tbf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_2_0.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
