{
  "top": "zfft",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/capture_ring.sv",
    "rtl/coherent_averager.sv",
    "rtl/config_ring.sv",
    "rtl/farrow_resampler.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_r22sdf.sv",
    "rtl/fft_rotator.sv",
    "rtl/fft_rotator_eight.sv",
    "rtl/fft_stage_register.sv",
    "rtl/fft_stage_sram.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/multiplier_16x16.sv",
    "rtl/trigger_aligner.sv",
    "rtl/window_multiplier.sv",
    "rtl/zfft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "zfft_tb",
    "files": [
      "tb/zfft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=average",
      "+test=core_reset",
      "+test=late_triggers",
      "+test=long_depth",
      "+test=ring_reset",
      "+test=single",
      "+test=window_write",
      "+test=workload",
      "+test=readout_order",
      "+test=ring_reset_write",
      "+test=abort_queue",
      "+test=core_reset_update"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zfft_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zfft_flow.sdc"
    ]
  },
  "goal": {
    "figure": "spectrum_interval_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}