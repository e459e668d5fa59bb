{
  "top": "ivh_top",
  "files": [
    "rtl/ivh_pkg.sv",
    "rtl/ivh_clock_gate.sv",
    "rtl/ivh_sync2.sv",
    "rtl/ivh_reset_sync.sv",
    "rtl/ivh_iso_and.sv",
    "rtl/ivh_clamp_enable.sv",
    "rtl/ivh_stop_ring.sv",
    "rtl/ivh_token_park.sv",
    "rtl/ivh_agent_table.sv",
    "rtl/ivh_agent_port.sv",
    "rtl/ivh_tile.sv",
    "rtl/ivh_ingress.sv",
    "rtl/ivh_sequencer.sv",
    "rtl/ivh_home_ring.sv",
    "rtl/ivh_completion.sv",
    "rtl/ivh_power_ctrl.sv",
    "rtl/ivh_cfg_regs.sv",
    "rtl/ivh_l3_pipe.sv",
    "rtl/ivh_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "ivh_tb",
    "files": [
      "tb/ivh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=storm",
      "+test=latency",
      "+test=regs",
      "+test=sync",
      "+test=match",
      "+test=acks",
      "+test=resets",
      "+test=wrap",
      "+test=park",
      "+test=power",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ivh_ref.py",
  "macros": [
    "ivh_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ivh_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_invalidations_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SCORPIO: A 36-Core Research Chip Demonstrating Snoopy Coherence on a Scalable Mesh NoC with In-Network Ordering (slides)",
      "Ordered Mesh Network Interconnect (OMNI): Design and Implementation of In-Network Coherence (poster)"
    ]
  }
}
