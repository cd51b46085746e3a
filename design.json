{
  "top": "tx_scheduler",
  "files": [
    "build/eco/rtl/tx_scheduler_pkg.sv",
    "build/eco/rtl/synchronizer.sv",
    "build/eco/rtl/reset_synchronizer.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_2p_128x64.sv",
    "build/eco/rtl/sram_2p_64x64.sv",
    "build/eco/rtl/read_pair.sv",
    "build/eco/rtl/slot_sequencer.sv",
    "build/eco/rtl/tenant_state.sv",
    "build/eco/rtl/tenant_picker.sv",
    "build/eco/rtl/queue_picker.sv",
    "build/eco/rtl/vf_bank_group.sv",
    "build/eco/rtl/queue_bank_group.sv",
    "build/eco/rtl/commit_unit.sv",
    "build/eco/rtl/select_output.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/ring_bridge.sv",
    "build/eco/rtl/tx_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tx_scheduler_tb",
    "files": [
      "tb/tx_scheduler_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=neighbours",
      "+test=shares",
      "+test=resets",
      "+test=ring",
      "+test=backpressure",
      "+test=hazards",
      "+test=charge",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tx_scheduler_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_selection",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
