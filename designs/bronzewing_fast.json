{
  "top": "bronzewing",
  "files": [
    "rtl/bwx_sync.sv",
    "rtl/bwx_reset_sync.sv",
    "rtl/bwx_clock_gate.sv",
    "rtl/bwx_sram_256x128.sv",
    "rtl/bwx_sram_256x256.sv",
    "rtl/bwx_rx_fifo.sv",
    "rtl/bwx_splitter.sv",
    "rtl/bwx_regs.sv",
    "rtl/bwx_line_buffers.sv",
    "rtl/bwx_window.sv",
    "rtl/bwx_coef_engine.sv",
    "rtl/bwx_correct.sv",
    "rtl/bwx_out_stage.sv",
    "rtl/bronzewing.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "isp_clk", "period_ns": 0.800, "target_ns": 0.800},
    {"port": "rx_clk", "period_ns": 1.600, "target_ns": 1.818}
  ],
  "reset": {"port": "isp_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rx_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bronzewing_tb",
    "files": ["model/bwx_model_pkg.sv", "tb/bwx_tb_pkg.sv", "tb/bronzewing_tb.sv"],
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
      "+test=reset_phases +seed=11",
      "+test=edges +seed=7",
      "+test=grid_in_frame +seed=8",
      "+test=status_credits +seed=9",
      "+test=mixed +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bwx_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/fast.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_quads_per_kclk", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
