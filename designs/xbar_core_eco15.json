{
  "top": "xbar_core",
  "files": [
    "build/eco15/src/rtl/lib/xbar_pkg.sv",
    "build/eco15/src/rtl/lib/xbar_clock_gate.sv",
    "build/eco15/src/rtl/lib/xbar_reset_sync.sv",
    "build/eco15/src/rtl/lib/xbar_sync.sv",
    "build/eco15/src/rtl/lib/xbar_iso_clamp.sv",
    "build/eco15/src/rtl/lib/xbar_iso_inverter.sv",
    "build/eco15/src/rtl/tile/xbar_tile_lane_in.sv",
    "build/eco15/src/rtl/tile/xbar_tile_route_vector.sv",
    "build/eco15/src/rtl/tile/xbar_tile_lane_out.sv",
    "build/eco15/src/rtl/tile/xbar_tile.sv",
    "build/eco15/src/rtl/sched/xbar_rr_arbiter.sv",
    "build/eco15/src/rtl/sched/xbar_sched_request_register.sv",
    "build/eco15/src/rtl/sched/xbar_sched_voq_counters.sv",
    "build/eco15/src/rtl/sched/xbar_sched_starvation.sv",
    "build/eco15/src/rtl/sched/xbar_sched_grant_stage.sv",
    "build/eco15/src/rtl/sched/xbar_sched_accept_stage.sv",
    "build/eco15/src/rtl/sched/xbar_sched_matcher.sv",
    "build/eco15/src/rtl/sched/xbar_sched_distribution.sv",
    "build/eco15/src/rtl/sched/xbar_sched_sw_control.sv",
    "build/eco15/src/rtl/sched/xbar_sched.sv",
    "build/eco15/src/rtl/core/xbar_pass_stage.sv",
    "build/eco15/src/rtl/core/xbar_ring_node.sv",
    "build/eco15/src/rtl/core/xbar_err_counters.sv",
    "build/eco15/src/rtl/core/xbar_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "port": "sw_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "build/eco15/src/tb/xbar_tb_pkg.sv",
      "build/eco15/src/tb/xbar_tb_ingress.sv",
      "build/eco15/src/tb/xbar_tb_egress.sv",
      "build/eco15/src/tb/xbar_tb_grants.sv",
      "build/eco15/src/tb/xbar_tb_counters.sv",
      "build/eco15/src/tb/xbar_tb_ring.sv",
      "build/eco15/src/tb/xbar_tb_passthru.sv",
      "build/eco15/src/tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=six_plane",
      "+test=power_cycle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=sw_reset",
      "+test=all_resets",
      "+test=errors",
      "+test=starvation",
      "+test=saturate_start",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco15/src/model/xbar_model.py",
  "macros": [
    "xbar_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/xbar_core.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
