{
  "top": "xbar_tile",
  "files": [
    "rtl/lib/xbar_pkg.sv",
    "rtl/lib/xbar_clock_gate.sv",
    "rtl/lib/xbar_reset_sync.sv",
    "rtl/tile/xbar_tile_lane_in.sv",
    "rtl/tile/xbar_tile_route_vector.sv",
    "rtl/tile/xbar_tile_lane_out.sv",
    "rtl/tile/xbar_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/lib/xbar_sync.sv",
      "rtl/lib/xbar_iso_clamp.sv",
      "rtl/lib/xbar_iso_inverter.sv",
      "rtl/sched/xbar_rr_arbiter.sv",
      "rtl/sched/xbar_sched_request_register.sv",
      "rtl/sched/xbar_sched_voq_counters.sv",
      "rtl/sched/xbar_sched_starvation.sv",
      "rtl/sched/xbar_sched_grant_stage.sv",
      "rtl/sched/xbar_sched_accept_stage.sv",
      "rtl/sched/xbar_sched_matcher.sv",
      "rtl/sched/xbar_sched_distribution.sv",
      "rtl/sched/xbar_sched_sw_control.sv",
      "rtl/sched/xbar_sched.sv",
      "rtl/core/xbar_pass_stage.sv",
      "rtl/core/xbar_ring_node.sv",
      "rtl/core/xbar_err_counters.sv",
      "rtl/core/xbar_core.sv",
      "tb/xbar_tb_pkg.sv",
      "tb/xbar_tb_ingress.sv",
      "tb/xbar_tb_egress.sv",
      "tb/xbar_tb_grants.sv",
      "tb/xbar_tb_counters.sv",
      "tb/xbar_tb_ring.sv",
      "tb/xbar_tb_passthru.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
  "model": "model/xbar_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/xbar_tile.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
