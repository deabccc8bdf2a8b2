{
  "top": "koel_rec",
  "files": [
    "rtl/rec_align_delay.sv",
    "rtl/rec_band_sum.sv",
    "rtl/rec_booth_mult.sv",
    "rtl/rec_clock_gate.sv",
    "rtl/rec_coef_store.sv",
    "rtl/rec_cordic.sv",
    "rtl/rec_halfband.sv",
    "rtl/rec_handshake.sv",
    "rtl/rec_history.sv",
    "rtl/rec_lane.sv",
    "rtl/rec_loop.sv",
    "rtl/rec_mixer.sv",
    "rtl/rec_nco.sv",
    "rtl/rec_pilot_corr.sv",
    "rtl/rec_regs.sv",
    "rtl/rec_reset_sync.sv",
    "rtl/rec_ring_node.sv",
    "rtl/rec_sine_table.sv",
    "rtl/rec_sine_table_pilot.sv",
    "rtl/rec_sram_1r1w.sv",
    "rtl/rec_sram_sp.sv",
    "rtl/rec_sync.sv",
    "rtl/rec_xover_fir.sv",
    "rtl/koel_rec.sv",
    "tb/koel_rec_hold_checker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "koel_rec_tb",
    "files": [
      "tb/koel_rec_tb.sv",
      "tb/koel_rec_ring_master.sv",
      "tb/koel_rec_output_checker.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=gaps_a",
      "+test=gaps_b",
      "+test=window_small",
      "+test=window_large",
      "+test=acquire",
      "+test=saturate",
      "+test=registers",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=ring_traffic",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/koel_rec_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/koel_rec_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
