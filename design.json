{
  "top": "iht",
  "files": [
    "rtl/iht_pkg.sv",
    "rtl/channel_buffer.sv",
    "rtl/hub.sv",
    "rtl/iht.sv",
    "rtl/iht_clock_gate.sv",
    "rtl/iht_regfile_64x64.sv",
    "rtl/iht_reset_sync.sv",
    "rtl/iht_sram_256x64.sv",
    "rtl/iht_sram_64x256.sv",
    "rtl/iht_sync.sv",
    "rtl/ingest.sv",
    "rtl/lane.sv",
    "rtl/metric_loop.sv",
    "rtl/mfilt.sv",
    "rtl/pull.sv",
    "rtl/re_buffer.sv",
    "rtl/ring.sv",
    "rtl/sched.sv",
    "rtl/survivor_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iht_tb",
    "files": [
      "tb/iht_model_pkg.sv",
      "tb/iht_stim_pkg.sv",
      "tb/iht_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=swap_midrb +seed=308",
      "+test=mixed_passes +seed=4",
      "+test=ring_commit +seed=5",
      "+test=reset_pull +seed=6",
      "+test=reset_traffic +seed=7",
      "+test=reset_min +seed=8 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=9",
      "+test=framing +seed=10",
      "+test=enable +seed=11",
      "+test=backpressure +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/iht_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_rb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
