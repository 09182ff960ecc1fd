{
  "top": "prach",
  "files": [
    "rtl/prach.v",
    "rtl/prach_apb.v",
    "rtl/prach_buffer.v",
    "rtl/prach_butterfly.v",
    "rtl/prach_capture.v",
    "rtl/prach_cdc_config.v",
    "rtl/prach_cdc_counter.v",
    "rtl/prach_cdc_status.v",
    "rtl/prach_cic.v",
    "rtl/prach_clock_gate.v",
    "rtl/prach_control.v",
    "rtl/prach_decimator.v",
    "rtl/prach_fft.v",
    "rtl/prach_full_scale.v",
    "rtl/prach_halfband.v",
    "rtl/prach_input.v",
    "rtl/prach_output.v",
    "rtl/prach_overload.v",
    "rtl/prach_reset_fanout.v",
    "rtl/prach_reset_sync.v",
    "rtl/prach_shifter.v",
    "rtl/prach_sincos.v",
    "rtl/prach_skid.v",
    "rtl/prach_sram.v",
    "rtl/prach_sync.v",
    "rtl/prach_twiddle.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=stale_capture",
      "+test=framing",
      "+test=occasions",
      "+test=config",
      "+test=overload",
      "+test=overload_crossing",
      "+test=overload_reset",
      "+test=capture_schedule",
      "+test=capture_loss,capture_gap,capture_dead"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
