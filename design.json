{
  "top": "obmc",
  "files": [
    "rtl/obmc_pkg.sv",
    "rtl/obmc.sv",
    "rtl/obmc_aligner.sv",
    "rtl/obmc_axi_read_address.sv",
    "rtl/obmc_blend_lane.sv",
    "rtl/obmc_blender.sv",
    "rtl/obmc_clock_gate.sv",
    "rtl/obmc_interp.sv",
    "rtl/obmc_interp_adder.sv",
    "rtl/obmc_interp_compress.sv",
    "rtl/obmc_interp_dot.sv",
    "rtl/obmc_interp_horizontal.sv",
    "rtl/obmc_interp_vertical.sv",
    "rtl/obmc_interp_weights.sv",
    "rtl/obmc_predbuf.sv",
    "rtl/obmc_predbuf_walk.sv",
    "rtl/obmc_refcache.sv",
    "rtl/obmc_refcache_counter.sv",
    "rtl/obmc_regs.sv",
    "rtl/obmc_reset_sync.sv",
    "rtl/obmc_scanner.sv",
    "rtl/obmc_seq_divider.sv",
    "rtl/obmc_seq_fifo.sv",
    "rtl/obmc_seq_pair.sv",
    "rtl/obmc_seq_setup.sv",
    "rtl/obmc_seq_walk.sv",
    "rtl/obmc_sequencer.sv",
    "rtl/obmc_skid.sv",
    "rtl/obmc_sram_256x128.sv",
    "rtl/obmc_sram_256x64.sv",
    "rtl/obmc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "obmc_tb",
    "files": [
      "tb/models/ICGx2_ASAP7_75t_R.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/obmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sizes +seed=2",
      "+test=edges +seed=3",
      "+test=tiles +seed=4",
      "+test=scaled +seed=5",
      "+test=mismatch +seed=6 +then=thrash",
      "+test=smoke +seed=7",
      "+test=axi_stress +seed=8",
      "+test=reset_traffic +seed=9",
      "+test=reset_min +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=registers +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/obmc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_obmc64_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
