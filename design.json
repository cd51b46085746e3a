{
  "top": "tx_scheduler",
  "files": [
    "rtl/tx_scheduler_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/read_pair.sv",
    "rtl/slot_sequencer.sv",
    "rtl/tenant_state.sv",
    "rtl/tenant_picker.sv",
    "rtl/queue_picker.sv",
    "rtl/vf_bank_group.sv",
    "rtl/queue_bank_group.sv",
    "rtl/commit_unit.sv",
    "rtl/select_output.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/tx_scheduler.sv"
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
