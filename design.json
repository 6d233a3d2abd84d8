{
  "top": "acq",
  "files": [
    "rtl/acq_capture.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_code_rom.sv",
    "rtl/acq_corr_bank.sv",
    "rtl/acq_corr_engine.sv",
    "rtl/acq_ctrl.sv",
    "rtl/acq_diff_detect.sv",
    "rtl/acq_freq_search.sv",
    "rtl/acq_magnitude.sv",
    "rtl/acq_multiplier.sv",
    "rtl/acq_pilot_delay.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_ring_core.sv",
    "rtl/acq_ring_node.sv",
    "rtl/acq_ring_slave.sv",
    "rtl/acq_score_chain.sv",
    "rtl/acq_sig_decode.sv",
    "rtl/acq_sram.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_twiddle_rom.sv",
    "rtl/acq_window.sv",
    "rtl/acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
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
    "top": "acq_tb",
    "files": [
      "tb/acq_model_pkg.sv",
      "tb/acq_stimulus_pkg.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/low_snr_frames.hex",
      "tests/cases/low_snr_fields.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rate14 +seed=1",
      "+test=amplitude +seed=1",
      "+test=resets +seed=1",
      "+test=backpressure +seed=1",
      "+test=false_alarm +seed=1",
      "+test=high_snr +seed=1",
      "+test=freq_edges +seed=1",
      "+test=arm_edges +seed=1",
      "+test=noise +seed=1",
      "+test=ring +seed=1",
      "+test=thresholds +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/acq_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/acq_func.sdc",
      "constraints/acq_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
