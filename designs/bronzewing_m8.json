{
  "top": "bronzewing",
  "files": [
    "build/bronzewing_m8/src/rtl/bwx_sync.sv",
    "build/bronzewing_m8/src/rtl/bwx_reset_sync.sv",
    "build/bronzewing_m8/src/rtl/bwx_clock_gate.sv",
    "build/bronzewing_m8/src/rtl/bwx_sram_256x256.sv",
    "build/bronzewing_m8/src/rtl/bwx_rx_fifo.sv",
    "build/bronzewing_m8/src/rtl/bwx_splitter.sv",
    "build/bronzewing_m8/src/rtl/bwx_regs.sv",
    "build/bronzewing_m8/src/rtl/bwx_line_buffers.sv",
    "build/bronzewing_m8/src/rtl/bwx_window.sv",
    "build/bronzewing_m8/src/rtl/bwx_coef_engine.sv",
    "build/bronzewing_m8/src/rtl/bwx_correct.sv",
    "build/bronzewing_m8/src/rtl/bwx_out_stage.sv",
    "build/bronzewing_m8/src/rtl/bronzewing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "isp_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "isp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bronzewing_tb",
    "files": [
      "build/bronzewing_m8/src/model/bwx_model_pkg.sv",
      "build/bronzewing_m8/src/tb/bwx_tb_pkg.sv",
      "build/bronzewing_m8/src/tb/bronzewing_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=ramp +seed=2",
      "+test=isp_reset +seed=3",
      "+test=rx_reset +seed=4",
      "+test=shadow +seed=5",
      "+test=reset_phases +seed=6",
      "+test=clipped +seed=11",
      "+test=edges +seed=7",
      "+test=grid_in_frame +seed=8",
      "+test=status_credits +seed=9",
      "+test=mixed +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bronzewing_m8/src/model/bwx_model_pkg.sv",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/m8.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_quads_per_kclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
