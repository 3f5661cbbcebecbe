{
  "top": "walvis_dpd",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/dpd_ahb.sv",
    "rtl/dpd_bcast.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_cdc.sv",
    "rtl/dpd_fft.sv",
    "rtl/dpd_fft_cmul.sv",
    "rtl/dpd_fma.sv",
    "rtl/dpd_fma_booth.sv",
    "rtl/dpd_fma_csa.sv",
    "rtl/dpd_fma_lzc.sv",
    "rtl/dpd_fma_unpack.sv",
    "rtl/dpd_gram.sv",
    "rtl/dpd_gram_convert.sv",
    "rtl/dpd_gram_period.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_lane_booth.sv",
    "rtl/dpd_lane_multiply.sv",
    "rtl/dpd_prodgen.sv",
    "rtl/dpd_prodgen_multiplier.sv",
    "rtl/dpd_prodgen_squarer.sv",
    "rtl/dpd_rotate.sv",
    "rtl/dpd_rotate_bins.sv",
    "rtl/dpd_rotate_unity.sv",
    "rtl/dpd_seq.sv",
    "rtl/dpd_solver.sv",
    "rtl/dpd_solver_core.sv",
    "rtl/dpd_solver_dispatch.sv",
    "rtl/dpd_solver_narrow.sv",
    "rtl/dpd_solver_seed.sv",
    "rtl/dpd_solver_stream.sv",
    "rtl/dpd_twiddle.sv",
    "rtl/walvis_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "walvis_tb",
    "files": [
      "tb/walvis_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=masks +seed=2",
      "+test=saturation +seed=3",
      "+test=singular +seed=4",
      "+test=ahb +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=start_handshake +seed=8",
      "+test=readback_handshake +seed=9",
      "+test=both_resets +seed=10",
      "+test=backpressure +seed=11",
      "+test=alignment +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/walvis/iteration.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
