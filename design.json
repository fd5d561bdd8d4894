{
  "top": "denim_sci",
  "files": [
    "rtl/denim_sci.v",
    "rtl/denim_sync.v",
    "rtl/denim_clock_gate.v",
    "rtl/denim_sram_256x64.v",
    "rtl/denim_sram_256x128.v",
    "rtl/denim_port_in.v",
    "rtl/denim_port_out.v",
    "rtl/denim_ring.v",
    "rtl/denim_regs.v",
    "rtl/denim_sequencer.v",
    "rtl/denim_window.v",
    "rtl/denim_edge_pred.v",
    "rtl/denim_cost_table.v",
    "rtl/denim_cdf_convert.v",
    "rtl/denim_lane_arith.v",
    "rtl/denim_recon_fifo.v",
    "rtl/denim_lane.v",
    "rtl/denim_decide.v",
    "rtl/denim_recon_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "denim_sci_tb",
    "files": [
      "tb/denim_sci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=mixed",
      "+test=tiles",
      "+test=window",
      "+test=identity",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=backpressure",
      "+test=ties",
      "+test=wake"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/denim_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_kcycle",
    "claimed": 2000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
