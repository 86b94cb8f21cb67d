{
  "top": "tbf",
  "files": [
    "build/tbf/ungated/src/rtl/tbf_apb.sv",
    "build/tbf/ungated/src/rtl/tbf_bin_broadcast.sv",
    "build/tbf/ungated/src/rtl/tbf_sync.sv",
    "build/tbf/ungated/src/rtl/tbf_cdc_handshake.sv",
    "build/tbf/ungated/src/rtl/tbf_core_status.sv",
    "build/tbf/ungated/src/rtl/tbf_crossbar.sv",
    "build/tbf/ungated/src/rtl/tbf_fft_csa_tree.sv",
    "build/tbf/ungated/src/rtl/tbf_fft_eighth_turn.sv",
    "build/tbf/ungated/src/rtl/tbf_fft_minus_j.sv",
    "build/tbf/ungated/src/rtl/tbf_sram_tp_128x64.sv",
    "build/tbf/ungated/src/rtl/tbf_sram_tp_32x46.sv",
    "build/tbf/ungated/src/rtl/tbf_sram_tp_64x64.sv",
    "build/tbf/ungated/src/rtl/tbf_fft_stage.sv",
    "build/tbf/ungated/src/rtl/tbf_fft_twiddle.sv",
    "build/tbf/ungated/src/rtl/tbf_fft.sv",
    "build/tbf/ungated/src/rtl/tbf_sram_sp_256x64.sv",
    "build/tbf/ungated/src/rtl/tbf_input_buffer.sv",
    "build/tbf/ungated/src/rtl/tbf_clock_gate.sv",
    "build/tbf/ungated/src/rtl/tbf_regs.sv",
    "build/tbf/ungated/src/rtl/tbf_reorder.sv",
    "build/tbf/ungated/src/rtl/tbf_reset_sync.sv",
    "build/tbf/ungated/src/rtl/tbf_rotator.sv",
    "build/tbf/ungated/src/rtl/tbf_sram_sp_64x256.sv",
    "build/tbf/ungated/src/rtl/tbf_slope_table.sv",
    "build/tbf/ungated/src/rtl/tbf_weight_lane.sv",
    "build/tbf/ungated/src/rtl/tbf_weight_gen.sv",
    "build/tbf/ungated/src/rtl/tbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1,
      "target_ns": 1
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
      "build/tbf/ungated/src/tb/tbf_tb.sv"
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
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
