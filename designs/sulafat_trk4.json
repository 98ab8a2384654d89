{
  "top": "sulafat_trk4",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_gray_sync.sv",
    "rtl/trk_sram256.sv",
    "rtl/trk_sram512.sv",
    "rtl/trk_input.sv",
    "rtl/trk_config.sv",
    "rtl/trk_window.sv",
    "rtl/trk_fft_twiddle.sv",
    "rtl/trk_fft_cmul.sv",
    "rtl/trk_fft_stage.sv",
    "rtl/trk_fft.sv",
    "rtl/trk_spectral.sv",
    "rtl/trk_lane_table.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_lanes.sv",
    "rtl/trk_assoc.sv",
    "rtl/trk_output.sv",
    "rtl/trk_fifo_write.sv",
    "rtl/trk_fifo_read.sv",
    "rtl/trk_fifo.sv",
    "rtl/sulafat_trk4.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "obs_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "obs_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sulafat_trk_tb",
    "files": ["tb/sulafat_trk_tb.sv"],
    "inc": [],
    "data": ["tests/cases/sulafat_trk4"],
    "defines": {"TRK_TOP": "sulafat_trk4", "TRK_LANES": 4},
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=12",
      "+test=packets +seed=3",
      "+test=malformed +seed=4",
      "+test=onesignal +seed=5",
      "+test=gaps +seed=6",
      "+test=obsfull +seed=7",
      "+test=core_reset +seed=8",
      "+test=obs_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=xfer_resets +seed=11 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
