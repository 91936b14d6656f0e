{
  "top": "exc_top",
  "files": [
    "build/1g25/repair/rtl/exc_clock_gate.sv",
    "build/1g25/repair/rtl/exc_steer_ram.sv",
    "build/1g25/repair/rtl/exc_history_ram.sv",
    "build/1g25/repair/rtl/exc_mac_lanes.sv",
    "build/1g25/repair/rtl/exc_energy.sv",
    "build/1g25/repair/rtl/exc_gain.sv",
    "build/1g25/repair/rtl/exc_history.sv",
    "build/1g25/repair/rtl/exc_slice_regs.sv",
    "build/1g25/repair/rtl/exc_slice.sv",
    "build/1g25/repair/rtl/exc_pipe_stage.sv",
    "build/1g25/repair/rtl/exc_cap_ram.sv",
    "build/1g25/repair/rtl/exc_argmax_stage.sv",
    "build/1g25/repair/rtl/exc_ingest.sv",
    "build/1g25/repair/rtl/exc_sequencer.sv",
    "build/1g25/repair/rtl/exc_cap_control.sv",
    "build/1g25/repair/rtl/exc_axi_slave.sv",
    "build/1g25/repair/rtl/exc_reg_master.sv",
    "build/1g25/repair/rtl/exc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.6,
      "target_ns": 1.6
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
      "+case=workload +block_id=45584302 +period_ns=0.8",
      "+case=first_slot,partial +block_id=45584302 +period_ns=0.8",
      "+case=revb_budget +block_id=45584302 +period_ns=0.8",
      "+case=cap_zero,table_access,table_gap +block_id=45584302 +period_ns=0.8",
      "+case=strobe_split,strobe_lost +block_id=45584302 +period_ns=0.8",
      "+case=cap_backpressure,revb_bin_full +block_id=45584302 +period_ns=0.8",
      "+case=reset_core,reset_strobe,reset_axi,revb_caps_late +block_id=45584302 +period_ns=0.8",
      "+case=revb_reset_xfer +block_id=45584302 +period_ns=0.8",
      "+case=eco_gain_values,eco_gain_saturated +block_id=45584302 +period_ns=0.8",
      "+case=eco_gain_writes,eco_gain_held +block_id=45584302 +period_ns=0.8",
      "+case=eco_gain_reset,eco_reset_close +block_id=45584302 +period_ns=0.8",
      "+case=revb_errors,tie,eco_cap_last_direction +block_id=45584302 +period_ns=0.8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/exc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "exc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/exc_top_1g25.func.sdc"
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
