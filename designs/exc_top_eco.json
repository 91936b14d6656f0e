{
  "top": "exc_top",
  "files": [
    "build/repair/eco_rtl/exc_clock_gate.sv",
    "build/repair/eco_rtl/exc_steer_ram.sv",
    "build/repair/eco_rtl/exc_history_ram.sv",
    "build/repair/eco_rtl/exc_mac_lanes.sv",
    "build/repair/eco_rtl/exc_energy.sv",
    "build/repair/eco_rtl/exc_gain.sv",
    "build/repair/eco_rtl/exc_history.sv",
    "build/repair/eco_rtl/exc_slice_regs.sv",
    "build/repair/eco_rtl/exc_slice.sv",
    "build/repair/eco_rtl/exc_pipe_stage.sv",
    "build/repair/eco_rtl/exc_cap_ram.sv",
    "build/repair/eco_rtl/exc_argmax_stage.sv",
    "build/repair/eco_rtl/exc_ingest.sv",
    "build/repair/eco_rtl/exc_sequencer.sv",
    "build/repair/eco_rtl/exc_cap_control.sv",
    "build/repair/eco_rtl/exc_axi_slave.sv",
    "build/repair/eco_rtl/exc_reg_master.sv",
    "build/repair/eco_rtl/exc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "exc_tb",
    "files": [
      "tb/exc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=first_slot,partial",
      "+case=budget",
      "+case=cap_zero,table_access,table_gap",
      "+case=strobe_split,strobe_lost",
      "+case=cap_backpressure",
      "+case=reset_core,reset_strobe,reset_axi",
      "+case=reset_xfer",
      "+case=eco_gain_values,eco_gain_saturated",
      "+case=eco_gain_writes,eco_gain_held",
      "+case=eco_gain_reset,eco_reset_close",
      "+case=eco_errors,tie,eco_cap_last_direction"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/exc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "exc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/exc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
