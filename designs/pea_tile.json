{
  "top": "pea_tile",
  "files": [
    "rtl/pea_pkg.sv",
    "rtl/pea_clock_gate.sv",
    "rtl/pea_pe.sv",
    "rtl/pea_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pea_tb",
    "files": [
      "rtl/pea_sync.sv",
      "rtl/pea_reset_sync.sv",
      "rtl/pea_sram_256x64.sv",
      "rtl/pea_sram_256x32.sv",
      "rtl/pea_stream_in.sv",
      "rtl/pea_slice.sv",
      "rtl/pea_op_port.sv",
      "rtl/pea_stream_out.sv",
      "rtl/pea_ring.sv",
      "rtl/pea_top.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "tb/pea_tb_ring_stage.sv",
      "tb/pea_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=simd",
      "+test=ring",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=coef"
    ],
    "instance": "dut.u_tile0",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pea_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/pea_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The ManArray Embedded Processor Architecture, sections 2 and 3"
    ]
  }
}
