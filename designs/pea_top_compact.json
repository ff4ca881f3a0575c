{
  "top": "pea_top",
  "files": [
    "rtl/pea_pkg.sv",
    "rtl/pea_clock_gate.sv",
    "rtl/pea_pe.sv",
    "rtl/pea_tile.sv",
    "rtl/pea_sync.sv",
    "rtl/pea_reset_sync.sv",
    "rtl/pea_sram_256x64.sv",
    "rtl/pea_sram_256x32.sv",
    "rtl/pea_stream_in.sv",
    "rtl/pea_slice.sv",
    "rtl/pea_op_port.sv",
    "rtl/pea_stream_out.sv",
    "rtl/pea_ring.sv",
    "rtl/pea_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pea_tb",
    "files": [
      "tb/pea_tb_ring_stage.sv",
      "tb/pea_tb.sv"
    ],
    "inc": [],
    "defines": {
      "PEA_CASES": "\"tests/cases\""
    },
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
      "+test=coef",
      "+test=capture",
      "+test=capture_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pea_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "pea_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/compact/config.mk",
    "sdc": [
      "flow/pea_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_output",
    "claimed": 5.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The ManArray Embedded Processor Architecture, sections 2 and 3"
    ]
  }
}
