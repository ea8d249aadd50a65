{
  "top": "lohr_ddp",
  "files": [
    "rtl/bank_slice.sv",
    "rtl/beam_out.sv",
    "rtl/clock_gate.sv",
    "rtl/csr.sv",
    "rtl/csr_core.sv",
    "rtl/echo_demux.sv",
    "rtl/fft64_r4.sv",
    "rtl/fft_r4_stage.sv",
    "rtl/fft_reorder.sv",
    "rtl/fft_twiddle.sv",
    "rtl/hamming_rom.sv",
    "rtl/hamming_window.sv",
    "rtl/lohr_ddp.sv",
    "rtl/phase_align.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_ctrl.sv",
    "rtl/ring_router.sv",
    "rtl/sine_rom.sv",
    "rtl/twiddle_rom.sv",
    "rtl/xform_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "cfg_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lohr_ddp_tb",
    "files": [
      "tb/axil_master.sv",
      "tb/lohr_ddp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=tag_wrap",
      "+test=resync",
      "+test=backpressure +stall_cycles=40000",
      "+test=drops",
      "+test=output_wait",
      "+test=output_half",
      "+test=resets",
      "+test=ring_test",
      "+test=drain",
      "+test=registers +slot_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lohr_ddp/core.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lohr_ddp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of FMCW Radar Signal Processor for Drone Altitude Measurement"
    ]
  }
}
