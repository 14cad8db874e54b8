rtl/lib/xbar_pkg.sv
rtl/lib/xbar_clock_gate.sv
rtl/lib/xbar_reset_sync.sv
rtl/lib/xbar_sync.sv
rtl/lib/xbar_iso_clamp.sv
rtl/lib/xbar_iso_inverter.sv
rtl/tile/xbar_tile_lane_in.sv
rtl/tile/xbar_tile_route_vector.sv
rtl/tile/xbar_tile_lane_out.sv
rtl/tile/xbar_tile.sv
rtl/sched/xbar_rr_arbiter.sv
rtl/sched/xbar_sched_request_register.sv
rtl/sched/xbar_sched_voq_counters.sv
rtl/sched/xbar_sched_starvation.sv
rtl/sched/xbar_sched_grant_stage.sv
rtl/sched/xbar_sched_accept_stage.sv
rtl/sched/xbar_sched_matcher.sv
rtl/sched/xbar_sched_distribution.sv
rtl/sched/xbar_sched_sw_control.sv
rtl/sched/xbar_sched.sv
rtl/core/xbar_pass_stage.sv
rtl/core/xbar_ring_node.sv
rtl/core/xbar_err_counters.sv
rtl/core/xbar_core.sv
tb/xbar_tb_pkg.sv
tb/xbar_tb_ingress.sv
tb/xbar_tb_egress.sv
tb/xbar_tb_grants.sv
tb/xbar_tb_counters.sv
tb/xbar_tb_ring.sv
tb/xbar_tb_passthru.sv
tb/xbar_tb.sv
