{
  "top": "color_decoder",
  "files": [
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/line_ingress.sv",
    "rtl/tile_sequencer.sv",
    "rtl/apb_registers.sv",
    "rtl/core_registers.sv",
    "rtl/line_store.sv",
    "rtl/residual_unpacker.sv",
    "rtl/plane_transpose.sv",
    "rtl/anchor_reconstruction.sv",
    "rtl/sample_crossbar.sv",
    "rtl/decode_lane.sv",
    "rtl/anchor_store.sv",
    "rtl/sample_egress.sv",
    "rtl/color_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "color_decoder_tb",
    "files": ["tb/color_decoder_model.sv", "tb/color_decoder_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": ["+test=workload", "+test=odd_width", "+test=latency", "+test=random", "+test=random +seed=2",
                 "+test=narrow", "+test=backpressure", "+test=format_errors", "+test=core_reset", "+test=apb_reset",
                 "+test=registers", "+test=idle"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/color_decoder_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/color_decoder_func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
