{
  "top": "pea_top",
  "files": [
    "build/eco1/src/rtl/pea_pkg.sv",
    "build/eco1/src/rtl/pea_clock_gate.sv",
    "build/eco1/src/rtl/pea_pe.sv",
    "build/eco1/src/rtl/pea_tile.sv",
    "build/eco1/src/rtl/pea_sync.sv",
    "build/eco1/src/rtl/pea_reset_sync.sv",
    "build/eco1/src/rtl/pea_sram_256x64.sv",
    "build/eco1/src/rtl/pea_sram_256x32.sv",
    "build/eco1/src/rtl/pea_stream_in.sv",
    "build/eco1/src/rtl/pea_slice.sv",
    "build/eco1/src/rtl/pea_op_port.sv",
    "build/eco1/src/rtl/pea_stream_out.sv",
    "build/eco1/src/rtl/pea_ring.sv",
    "build/eco1/src/rtl/pea_top.sv"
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
      "build/eco1/src/tb/pea_tb_ring_stage.sv",
      "build/eco1/src/tb/pea_tb.sv"
    ],
    "inc": [],
    "defines": {
      "PEA_CASES": "\"build/eco1/src/tests/cases\""
    },
    "data": [
      "build/eco1/src/tests/cases"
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
  "model": "build/eco1/src/model/pea_model.py",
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
