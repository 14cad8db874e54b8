//------------------------------------------------------------------------------
// xbar_core.sv
// Switching core top: eight planes, scheduler and ring node
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_core
  import xbar_pkg::*;
(
  // Clocks, resets and isolation
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sw_rst_n,
  input  logic                   iso_req,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Arrival reports and grants
  input  logic [PORTS-1:0]       req_valid,
  input  logic [DEST_WIDTH-1:0]  req_dest,
  output logic                   req_ready,
  output logic [PORTS-1:0]       gnt_valid,
  output logic [DEST_WIDTH-1:0]  gnt_dest,
  output logic [PLANE_WIDTH-1:0] gnt_plane,

  // Lanes of plane 0
  input  logic [PORTS-1:0]       lane_in_valid_p0,
  input  logic [PORTS-1:0]       lane_in_par_p0,
  input  logic [LANES_DATA-1:0]  lane_in_data_p0,
  output logic [PORTS-1:0]       lane_out_valid_p0,
  output logic [PORTS-1:0]       lane_out_par_p0,
  output logic [LANES_DATA-1:0]  lane_out_data_p0,

  // Lanes of plane 1
  input  logic [PORTS-1:0]       lane_in_valid_p1,
  input  logic [PORTS-1:0]       lane_in_par_p1,
  input  logic [LANES_DATA-1:0]  lane_in_data_p1,
  output logic [PORTS-1:0]       lane_out_valid_p1,
  output logic [PORTS-1:0]       lane_out_par_p1,
  output logic [LANES_DATA-1:0]  lane_out_data_p1,

  // Lanes of plane 2
  input  logic [PORTS-1:0]       lane_in_valid_p2,
  input  logic [PORTS-1:0]       lane_in_par_p2,
  input  logic [LANES_DATA-1:0]  lane_in_data_p2,
  output logic [PORTS-1:0]       lane_out_valid_p2,
  output logic [PORTS-1:0]       lane_out_par_p2,
  output logic [LANES_DATA-1:0]  lane_out_data_p2,

  // Lanes of plane 3
  input  logic [PORTS-1:0]       lane_in_valid_p3,
  input  logic [PORTS-1:0]       lane_in_par_p3,
  input  logic [LANES_DATA-1:0]  lane_in_data_p3,
  output logic [PORTS-1:0]       lane_out_valid_p3,
  output logic [PORTS-1:0]       lane_out_par_p3,
  output logic [LANES_DATA-1:0]  lane_out_data_p3,

  // Lanes of plane 4
  input  logic [PORTS-1:0]       lane_in_valid_p4,
  input  logic [PORTS-1:0]       lane_in_par_p4,
  input  logic [LANES_DATA-1:0]  lane_in_data_p4,
  output logic [PORTS-1:0]       lane_out_valid_p4,
  output logic [PORTS-1:0]       lane_out_par_p4,
  output logic [LANES_DATA-1:0]  lane_out_data_p4,

  // Lanes of plane 5
  input  logic [PORTS-1:0]       lane_in_valid_p5,
  input  logic [PORTS-1:0]       lane_in_par_p5,
  input  logic [LANES_DATA-1:0]  lane_in_data_p5,
  output logic [PORTS-1:0]       lane_out_valid_p5,
  output logic [PORTS-1:0]       lane_out_par_p5,
  output logic [LANES_DATA-1:0]  lane_out_data_p5,

  // Lanes of plane 6
  input  logic [PORTS-1:0]       lane_in_valid_p6,
  input  logic [PORTS-1:0]       lane_in_par_p6,
  input  logic [LANES_DATA-1:0]  lane_in_data_p6,
  output logic [PORTS-1:0]       lane_out_valid_p6,
  output logic [PORTS-1:0]       lane_out_par_p6,
  output logic [LANES_DATA-1:0]  lane_out_data_p6,

  // Lanes of plane 7
  input  logic [PORTS-1:0]       lane_in_valid_p7,
  input  logic [PORTS-1:0]       lane_in_par_p7,
  input  logic [LANES_DATA-1:0]  lane_in_data_p7,
  output logic [PORTS-1:0]       lane_out_valid_p7,
  output logic [PORTS-1:0]       lane_out_par_p7,
  output logic [LANES_DATA-1:0]  lane_out_data_p7,

  // Register ring
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic                   ring_in_ack,
  input  logic [15:0]            ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic                   ring_out_ack,
  output logic [15:0]            ring_out_addr,
  output logic [31:0]            ring_out_data,

  // Pass-through bus
  input  logic [256:0]           pt_in,
  output logic [256:0]           pt_out,

  // Scan
  // The top's own chains are stitched after placement, so their inputs have
  // no load in the RTL and their outputs are tied low.
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_SCAN    = PLANES * TILE_CHAINS;
  localparam int CLAMP_WIDTH  = TILE_CHAINS + 3 * PORTS + LANES_DATA;
  localparam int COUNTERS     = PLANES + 3;
  localparam int STATUS_WIDTH = PLANES + 3;

  logic                               core_rst_n;
  logic                               ring_rst_sync_n;
  logic                               iso_sync;
  logic                               iso_n;
  logic                               sw_rst_sync_n;
  logic                               sw_tile_rst_n;
  logic                               switched_tile_rst_n;
  logic [PLANES-1:0]                  plane_mask;
  logic [PLANES-1:0]                  plane_mask_sync;

  logic [PLANES-1:0]                  rv_load;
  logic [PLANES-1:0]                  rv_swap;
  logic [PORTS-1:0]                   rv_valid;
  logic [DEST_WIDTH-1:0]              rv_src;
  logic [PLANES-1:0]                  plane_enabled;
  logic                               sw_drained;
  logic [4:0]                         overflow_count;
  logic                               cancel_pulse;
  logic [5:0]                         isolation_loss_count;

  logic [PLANES-1:0][PORTS-1:0]       par_err;
  logic [TILE_CHAINS-1:0]             tile6_scan_out;
  logic [PORTS-1:0]                   tile6_lane_out_valid;
  logic [PORTS-1:0]                   tile6_lane_out_par;
  logic [LANES_DATA-1:0]              tile6_lane_out_data;
  logic [PORTS-1:0]                   tile6_par_err;
  logic [TILE_CHAINS-1:0]             tile7_scan_out;
  logic [PORTS-1:0]                   tile7_lane_out_valid;
  logic [PORTS-1:0]                   tile7_lane_out_par;
  logic [LANES_DATA-1:0]              tile7_lane_out_data;
  logic [PORTS-1:0]                   tile7_par_err;
  logic [256:0]                       pt_middle;

  logic                               refresh_request;
  logic [PORTS-1:0]                   port_clear;
  logic                               refresh_acknowledge;
  logic                               core_rst_ring_n;
  logic [COUNTERS-1:0][ERR_WIDTH-1:0] held_counts;
  logic [PORTS-1:0]                   held_ports;
  logic [STATUS_WIDTH-1:0]            held_status;

  //----------------------------------------------------------------------------
  // Resets and synchronizers
  //----------------------------------------------------------------------------

  xbar_reset_sync u_reset_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  xbar_reset_sync u_reset_sync_ring (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  xbar_sync u_sync_iso (
    .clk    (clk),
    .data   (iso_req),
    .synced (iso_sync)
  );

  xbar_sync u_sync_sw_rst (
    .clk    (clk),
    .data   (sw_rst_n),
    .synced (sw_rst_sync_n)
  );

  xbar_sync #(
    .WIDTH (PLANES)
  ) u_sync_plane_mask (
    .clk    (clk),
    .data   (plane_mask),
    .synced (plane_mask_sync)
  );

  // Switched tile reset
  // In test mode the switched tiles take the pin reset like the others, so
  // the scheduler's reset register cannot reset them during a scan test.
  assign switched_tile_rst_n = rst_n & (sw_tile_rst_n | test_mode);

  //----------------------------------------------------------------------------
  // Scheduler
  //----------------------------------------------------------------------------

  xbar_sched u_sched (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .req_valid            (req_valid),
    .req_dest             (req_dest),
    .req_ready            (req_ready),
    .gnt_valid            (gnt_valid),
    .gnt_dest             (gnt_dest),
    .gnt_plane            (gnt_plane),
    .rv_load              (rv_load),
    .rv_swap              (rv_swap),
    .rv_valid             (rv_valid),
    .rv_src               (rv_src),
    .plane_mask           (plane_mask_sync),
    .iso_sync             (iso_sync),
    .sw_rst_sync_n        (sw_rst_sync_n),
    .sw_tile_rst_n        (sw_tile_rst_n),
    .plane_enabled        (plane_enabled),
    .sw_drained           (sw_drained),
    .overflow_count       (overflow_count),
    .cancel_pulse         (cancel_pulse),
    .isolation_loss_count (isolation_loss_count)
  );

  //----------------------------------------------------------------------------
  // Tiles
  //----------------------------------------------------------------------------

  xbar_tile u_tile0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .lane_in_valid  (lane_in_valid_p0),
    .lane_in_par    (lane_in_par_p0),
    .lane_in_data   (lane_in_data_p0),
    .lane_out_valid (lane_out_valid_p0),
    .lane_out_par   (lane_out_par_p0),
    .lane_out_data  (lane_out_data_p0),
    .rv_load        (rv_load[0]),
    .rv_swap        (rv_swap[0]),
    .rv_valid       (rv_valid),
    .rv_src         (rv_src),
    .par_err        (par_err[0])
  );

  xbar_tile u_tile1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .lane_in_valid  (lane_in_valid_p1),
    .lane_in_par    (lane_in_par_p1),
    .lane_in_data   (lane_in_data_p1),
    .lane_out_valid (lane_out_valid_p1),
    .lane_out_par   (lane_out_par_p1),
    .lane_out_data  (lane_out_data_p1),
    .rv_load        (rv_load[1]),
    .rv_swap        (rv_swap[1]),
    .rv_valid       (rv_valid),
    .rv_src         (rv_src),
    .par_err        (par_err[1])
  );

  xbar_tile u_tile2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .lane_in_valid  (lane_in_valid_p2),
    .lane_in_par    (lane_in_par_p2),
    .lane_in_data   (lane_in_data_p2),
    .lane_out_valid (lane_out_valid_p2),
    .lane_out_par   (lane_out_par_p2),
    .lane_out_data  (lane_out_data_p2),
    .rv_load        (rv_load[2]),
    .rv_swap        (rv_swap[2]),
    .rv_valid       (rv_valid),
    .rv_src         (rv_src),
    .par_err        (par_err[2])
  );

  xbar_tile u_tile3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .lane_in_valid  (lane_in_valid_p3),
    .lane_in_par    (lane_in_par_p3),
    .lane_in_data   (lane_in_data_p3),
    .lane_out_valid (lane_out_valid_p3),
    .lane_out_par   (lane_out_par_p3),
    .lane_out_data  (lane_out_data_p3),
    .rv_load        (rv_load[3]),
    .rv_swap        (rv_swap[3]),
    .rv_valid       (rv_valid),
    .rv_src         (rv_src),
    .par_err        (par_err[3])
  );

  xbar_tile u_tile4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .lane_in_valid  (lane_in_valid_p4),
    .lane_in_par    (lane_in_par_p4),
    .lane_in_data   (lane_in_data_p4),
    .lane_out_valid (lane_out_valid_p4),
    .lane_out_par   (lane_out_par_p4),
    .lane_out_data  (lane_out_data_p4),
    .rv_load        (rv_load[4]),
    .rv_swap        (rv_swap[4]),
    .rv_valid       (rv_valid),
    .rv_src         (rv_src),
    .par_err        (par_err[4])
  );

  xbar_tile u_tile5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .lane_in_valid  (lane_in_valid_p5),
    .lane_in_par    (lane_in_par_p5),
    .lane_in_data   (lane_in_data_p5),
    .lane_out_valid (lane_out_valid_p5),
    .lane_out_par   (lane_out_par_p5),
    .lane_out_data  (lane_out_data_p5),
    .rv_load        (rv_load[5]),
    .rv_swap        (rv_swap[5]),
    .rv_valid       (rv_valid),
    .rv_src         (rv_src),
    .par_err        (par_err[5])
  );

  xbar_tile u_tile6 (
    .clk            (clk),
    .rst_n          (switched_tile_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (tile6_scan_out),
    .lane_in_valid  (lane_in_valid_p6),
    .lane_in_par    (lane_in_par_p6),
    .lane_in_data   (lane_in_data_p6),
    .lane_out_valid (tile6_lane_out_valid),
    .lane_out_par   (tile6_lane_out_par),
    .lane_out_data  (tile6_lane_out_data),
    .rv_load        (rv_load[6]),
    .rv_swap        (rv_swap[6]),
    .rv_valid       (rv_valid),
    .rv_src         (rv_src),
    .par_err        (tile6_par_err)
  );

  xbar_tile u_tile7 (
    .clk            (clk),
    .rst_n          (switched_tile_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (tile7_scan_out),
    .lane_in_valid  (lane_in_valid_p7),
    .lane_in_par    (lane_in_par_p7),
    .lane_in_data   (lane_in_data_p7),
    .lane_out_valid (tile7_lane_out_valid),
    .lane_out_par   (tile7_lane_out_par),
    .lane_out_data  (tile7_lane_out_data),
    .rv_load        (rv_load[7]),
    .rv_swap        (rv_swap[7]),
    .rv_valid       (rv_valid),
    .rv_src         (rv_src),
    .par_err        (tile7_par_err)
  );

  //----------------------------------------------------------------------------
  // Isolation clamps
  //----------------------------------------------------------------------------

  // The inverter is driven straight from the pin, so the clamps close
  // without a clock.
  xbar_iso_inverter u_iso_inverter (
    .iso_req (iso_req),
    .iso_n   (iso_n)
  );

  xbar_iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp6 (
    .data    ({tile6_scan_out,
               tile6_lane_out_valid,
               tile6_lane_out_par,
               tile6_par_err,
               tile6_lane_out_data}),
    .iso_n   (iso_n),
    .clamped ({scan_out[27:24],
               lane_out_valid_p6,
               lane_out_par_p6,
               par_err[6],
               lane_out_data_p6})
  );

  xbar_iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp7 (
    .data    ({tile7_scan_out,
               tile7_lane_out_valid,
               tile7_lane_out_par,
               tile7_par_err,
               tile7_lane_out_data}),
    .iso_n   (iso_n),
    .clamped ({scan_out[31:28],
               lane_out_valid_p7,
               lane_out_par_p7,
               par_err[7],
               lane_out_data_p7})
  );

  assign scan_out[SCAN_CHAINS-1:TILE_SCAN] = '0;

  //----------------------------------------------------------------------------
  // Error counters and ring node
  //----------------------------------------------------------------------------

  xbar_err_counters u_errors (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ring_clk             (ring_clk),
    .scan_en              (scan_en),
    .par_err              (par_err),
    .overflow_count       (overflow_count),
    .cancel_pulse         (cancel_pulse),
    .isolation_loss_count (isolation_loss_count),
    .plane_enabled        (plane_enabled),
    .sw_drained           (sw_drained),
    .sw_tile_rst_n        (sw_tile_rst_n),
    .iso_sync             (iso_sync),
    .refresh_request      (refresh_request),
    .port_clear           (port_clear),
    .refresh_acknowledge  (refresh_acknowledge),
    .core_rst_ring_n      (core_rst_ring_n),
    .held_counts          (held_counts),
    .held_ports           (held_ports),
    .held_status          (held_status)
  );

  xbar_ring_node u_ring (
    .ring_clk             (ring_clk),
    .rst_n                (ring_rst_sync_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_write        (ring_in_write),
    .ring_in_ack          (ring_in_ack),
    .ring_in_addr         (ring_in_addr),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_write       (ring_out_write),
    .ring_out_ack         (ring_out_ack),
    .ring_out_addr        (ring_out_addr),
    .ring_out_data        (ring_out_data),
    .plane_mask           (plane_mask),
    .refresh_request      (refresh_request),
    .port_clear           (port_clear),
    .refresh_acknowledge  (refresh_acknowledge),
    .core_rst_ring_n      (core_rst_ring_n),
    .held_counts          (held_counts),
    .held_ports           (held_ports),
    .held_status          (held_status)
  );

  //----------------------------------------------------------------------------
  // Pass-through bus
  //----------------------------------------------------------------------------

  xbar_pass_stage #(
    .WIDTH ($bits(pt_in))
  ) u_pass_west (
    .clk      (clk),
    .data_in  (pt_in),
    .data_out (pt_middle)
  );

  xbar_pass_stage #(
    .WIDTH ($bits(pt_in))
  ) u_pass_east (
    .clk      (clk),
    .data_in  (pt_middle),
    .data_out (pt_out)
  );

endmodule
