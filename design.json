{
  "top": "vireo_tr",
  "files": [
    "rtl/vtr_apb_regs.sv",
    "rtl/vtr_clock_gate.sv",
    "rtl/vtr_cordic.sv",
    "rtl/vtr_delay_line.sv",
    "rtl/vtr_farrow.sv",
    "rtl/vtr_farrow_horner.sv",
    "rtl/vtr_input_stage.sv",
    "rtl/vtr_jitter_estimator.sv",
    "rtl/vtr_loop_filter.sv",
    "rtl/vtr_ram_1r1w_128x64.sv",
    "rtl/vtr_ram_sp_256x64.sv",
    "rtl/vtr_reset_sync.sv",
    "rtl/vtr_steer_sync.sv",
    "rtl/vtr_sync_cell.sv",
    "rtl/vtr_timing_detector.sv",
    "rtl/vtr_tone_table.sv",
    "rtl/vireo_tr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vireo_tr_tb",
    "files": [
      "tb/vireo_tr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lock",
      "+test=feedforward",
      "+test=tone_step",
      "+test=gaps",
      "+test=reset_dsp",
      "+test=reload",
      "+test=reset_apb",
      "+test=reset_ref",
      "+test=reset_min",
      "+test=collisions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vtr/top.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vireo_tr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
