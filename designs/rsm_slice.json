{
  "top": "rsm_slice",
  "files": [
    "rtl/rsm_pkg.sv",
    "rtl/rsm_clock_gate.sv",
    "rtl/rsm_sram_bank.sv",
    "rtl/rsm_slice_in.sv",
    "rtl/rsm_context.sv",
    "rtl/rsm_rotate.sv",
    "rtl/rsm_merge.sv",
    "rtl/rsm_bank.sv",
    "rtl/rsm_readout.sv",
    "rtl/rsm_slot_status.sv",
    "rtl/rsm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsm_top_tb",
    "files": [
      "rtl/rsm_fifo_lane.sv",
      "rtl/rsm_reset.sv",
      "rtl/rsm_rx.sv",
      "rtl/rsm_config.sv",
      "rtl/rsm_status.sv",
      "rtl/rsm_egress_buffer.sv",
      "rtl/rsm_word_merge.sv",
      "rtl/rsm_egress_arbiter.sv",
      "rtl/rsm_egress_fifo.sv",
      "rtl/rsm_egress_output.sv",
      "rtl/rsm_egress.sv",
      "rtl/rsm_top.sv",
      "tb/rsm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single",
      "+test=backpressure +seed=2",
      "+test=parity +seed=3",
      "+test=sequence +seed=4",
      "+test=flowcontrol +seed=5",
      "+test=config +seed=6",
      "+test=reset +seed=7",
      "+test=sizes +seed=8",
      "+test=mixed +seed=9",
      "+test=mixed +seed=10"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rsm_ref.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rsm_slice.sdc"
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
