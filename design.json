{
  "top": "demap",
  "files": [
    "rtl/demap_sync.v",
    "rtl/demap_clock_gate.v",
    "rtl/demap_sram_256x32.v",
    "rtl/demap_sram_128x64.v",
    "rtl/demap_sram_64x64.v",
    "rtl/demap_ingress.v",
    "rtl/demap_chan_store.v",
    "rtl/demap_mrc_lane.v",
    "rtl/demap_pair_buf.v",
    "rtl/demap_joint.v",
    "rtl/demap_deint_write.v",
    "rtl/demap_deint_read.v",
    "rtl/demap_deint_output.v",
    "rtl/demap_deint.v",
    "rtl/demap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "demap_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "dec_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "demap_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demap_tb",
    "files": [
      "tb/demap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sqpsk",
      "+test=cb1",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config",
      "+test=reset_demap",
      "+test=reset_dec",
      "+test=malformed",
      "+test=abandon",
      "+test=pairing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/demap_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/demap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_rate_mtps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Based Dual Carrier Modulation Soft Mapper and Demapper for the MB-OFDM UWB Platform"
    ]
  }
}
