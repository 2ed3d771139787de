{
  "top": "catawba_pme",
  "files": [
    "rtl/pme_pkg.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_sram_256x128.sv",
    "rtl/pme_regfile_128x64.sv",
    "rtl/pme_fft_butterfly.sv",
    "rtl/pme_fft_round.sv",
    "rtl/pme_fft_twiddle.sv",
    "rtl/pme_fft_corner_turn.sv",
    "rtl/pme_fft.sv",
    "rtl/pme_lane_input.sv",
    "rtl/pme_lane_transpose.sv",
    "rtl/pme_lane_field_store.sv",
    "rtl/pme_lane_depth.sv",
    "rtl/pme_lane_output.sv",
    "rtl/pme_lane.sv",
    "rtl/pme_sync2.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_apb_regs.sv",
    "rtl/pme_core_config.sv",
    "rtl/pme_spectrum_store.sv",
    "rtl/pme_ik_stage.sv",
    "rtl/pme_crossbar.sv",
    "rtl/pme_output_assembler.sv",
    "rtl/pme_sequencer.sv",
    "rtl/catawba_pme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "catawba_pme_tb",
    "files": [
      "tb/catawba_pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=apb",
      "+test=saturate",
      "+test=reset_core,reset_read",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_cdc",
      "+test=impulse",
      "+test=reset_launch",
      "+test=scan,input_pause"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "pme_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/catawba_pme/config.mk",
    "sdc": [
      "constraints/catawba_pme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
