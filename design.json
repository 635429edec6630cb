{
  "top": "baobab_rake",
  "files": [
    "rtl/sram_512x64.v",
    "rtl/sram_256x64.v",
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/rake_bit_length.v",
    "rtl/rake_sample_writer.v",
    "rtl/rake_code_gen.v",
    "rtl/rake_lane.v",
    "rtl/rake_finger_table.v",
    "rtl/rake_accumulator.v",
    "rtl/rake_covariance.v",
    "rtl/rake_power_iter.v",
    "rtl/rake_comb_delay.v",
    "rtl/rake_comb_reader.v",
    "rtl/rake_comb_sym_fifo.v",
    "rtl/rake_combiner.v",
    "rtl/rake_regs.v",
    "rtl/rake_ahb_slave.v",
    "rtl/baobab_rake.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baobab_rake_tb",
    "files": [
      "tb/baobab_rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=newfinger",
      "+test=allfingers",
      "+test=backpressure",
      "+test=reconfig",
      "+test=limits",
      "+test=zeroweak",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_sweep",
      "+test=frame_slip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rake.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_soft_symbol_ksps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
