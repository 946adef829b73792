{
  "top": "titlis_iqc",
  "files": [
    "rtl/titlis_iqc_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_forward.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/acc.sv",
    "rtl/est.sv",
    "rtl/est_booth.sv",
    "rtl/est_corr.sv",
    "rtl/est_dither.sv",
    "rtl/est_mul.sv",
    "rtl/est_period.sv",
    "rtl/est_sine.sv",
    "rtl/est_taps.sv",
    "rtl/fft.sv",
    "rtl/fft_booth.sv",
    "rtl/fft_csa.sv",
    "rtl/fft_delay.sv",
    "rtl/fft_dot.sv",
    "rtl/fft_power.sv",
    "rtl/fft_rate.sv",
    "rtl/fft_split.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/mon_capture.sv",
    "rtl/mon_fbuf.sv",
    "rtl/reg_port.sv",
    "rtl/regs.sv",
    "rtl/slot_timer.sv",
    "rtl/tx_align.sv",
    "rtl/tx_coef.sv",
    "rtl/tx_ctrl.sv",
    "rtl/tx_fir.sv",
    "rtl/tx_fir_sum.sv",
    "rtl/tx_in.sv",
    "rtl/tx_lane.sv",
    "rtl/titlis_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "mon_clk",
      "period_ns": 1.88236,
      "target_ns": 1.88236
    },
    {
      "port": "cfg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mon_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "titlis_iqc_tb",
    "files": [
      "tb/titlis_iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=transmit +seed=2",
      "+test=taps +seed=3",
      "+test=monitor +seed=4",
      "+test=loop +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_mon +seed=7",
      "+test=reset_cfg +seed=8",
      "+test=regs +seed=9",
      "+test=monitor +seed=10",
      "+test=spectrum +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/titlis_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
