{
  "top": "zfft",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/capture_ring.sv",
    "build/eco/src/rtl/coherent_averager.sv",
    "build/eco/src/rtl/config_ring.sv",
    "build/eco/src/rtl/farrow_resampler.sv",
    "build/eco/src/rtl/fft_butterfly.sv",
    "build/eco/src/rtl/fft_r22sdf.sv",
    "build/eco/src/rtl/fft_rotator.sv",
    "build/eco/src/rtl/fft_rotator_eight.sv",
    "build/eco/src/rtl/fft_stage_register.sv",
    "build/eco/src/rtl/fft_stage_sram.sv",
    "build/eco/src/rtl/fft_twiddle_rom.sv",
    "build/eco/src/rtl/multiplier_16x16.sv",
    "build/eco/src/rtl/trigger_aligner.sv",
    "build/eco/src/rtl/window_multiplier.sv",
    "build/eco/src/rtl/zfft.sv"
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
      "build/eco/src/tb/zfft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=acq_short",
      "+test=average",
      "+test=core_reset",
      "+test=holdoff",
      "+test=late_triggers",
      "+test=long_depth",
      "+test=ring_reset",
      "+test=single",
      "+test=window_write",
      "+test=workload",
      "+test=readout_order",
      "+test=readout_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/zfft_model.py",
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
