{
  "top": "ncd",
  "files": [
    "build/eco/src/rtl/ncd_activation.sv",
    "build/eco/src/rtl/ncd_async_fifo.sv",
    "build/eco/src/rtl/ncd_clock_gate.sv",
    "build/eco/src/rtl/ncd_codebook.sv",
    "build/eco/src/rtl/ncd_frame_in.sv",
    "build/eco/src/rtl/ncd_mac_array.sv",
    "build/eco/src/rtl/ncd_mac_lane.sv",
    "build/eco/src/rtl/ncd_pcm_fifo.sv",
    "build/eco/src/rtl/ncd_post.sv",
    "build/eco/src/rtl/ncd_pwl.sv",
    "build/eco/src/rtl/ncd_registers.sv",
    "build/eco/src/rtl/ncd_requant.sv",
    "build/eco/src/rtl/ncd_reset_sync.sv",
    "build/eco/src/rtl/ncd_ring_node.sv",
    "build/eco/src/rtl/ncd_sequencer.sv",
    "build/eco/src/rtl/ncd_sram_256x128.sv",
    "build/eco/src/rtl/ncd_sram_256x256.sv",
    "build/eco/src/rtl/ncd_sram_256x64.sv",
    "build/eco/src/rtl/ncd_sram_2clk_64x64.sv",
    "build/eco/src/rtl/ncd_state_memory.sv",
    "build/eco/src/rtl/ncd_synchronizer.sv",
    "build/eco/src/rtl/ncd_weight_read.sv",
    "build/eco/src/rtl/ncd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.689,
      "target_ns": 0.689
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "pcm_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcm_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncd_tb",
    "files": [
      "build/eco/src/tb/ncd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers +seed=1",
      "+test=fresh +seed=2",
      "+test=errors +seed=3",
      "+test=backpressure +seed=4",
      "+test=core_reset +seed=5",
      "+test=ring_reset +seed=6",
      "+test=pcm_reset +seed=7",
      "+test=reset_min +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=deep +seed=10",
      "+test=unused_layers +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/device.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ncd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
