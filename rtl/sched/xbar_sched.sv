//------------------------------------------------------------------------------
// xbar_sched.sv
// Central scheduler of the crossbar core
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_sched
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [PORTS-1:0]       req_valid,
  input  logic [DEST_WIDTH-1:0]  req_dest,
  output logic                   req_ready,
  output logic [PORTS-1:0]       gnt_valid,
  output logic [DEST_WIDTH-1:0]  gnt_dest,
  output logic [PLANE_WIDTH-1:0] gnt_plane,
  output logic [PLANES-1:0]      rv_load,
  output logic [PLANES-1:0]      rv_swap,
  output logic [PORTS-1:0]       rv_valid,
  output logic [DEST_WIDTH-1:0]  rv_src,
  input  logic [PLANES-1:0]      plane_mask,
  input  logic                   iso_sync,
  input  logic                   sw_rst_sync_n,
  output logic                   sw_tile_rst_n,
  output logic [PLANES-1:0]      plane_enabled,
  output logic                   sw_drained,
  output logic [4:0]             overflow_count,
  output logic                   cancel_pulse,
  output logic [5:0]             isolation_loss_count
);

  logic [PORTS-1:0]       report_valid;
  logic [DEST_WIDTH-1:0]  report_dest;

  logic [PLANE_WIDTH-1:0] entry_plane;
  logic                   entry_enable;
  logic [VOQS-1:0]        entry_request;
  logic [VOQS-1:0]        entry_issue;
  logic [PORTS-1:0]       entry_issue_rows;

  logic [PORTS-1:0]       final_in_matched;
  logic [DEST_WIDTH-1:0]  final_match_index;
  logic [PORTS-1:0]       final_out_matched;
  logic [DEST_WIDTH-1:0]  final_out_source;
  logic [PLANE_WIDTH-1:0] final_plane;
  logic                   final_valid;
  logic [VOQS-1:0]        exit_request;
  logic                   switched_busy;

  logic [VOQS-1:0]        granted;
  logic [VOQS-1:0]        returned;
  logic [PORTS-1:0]       token_row;
  logic [PORTS-1:0]       token_col;
  logic                   token_pending;
  logic                   sw_ready;

  //----------------------------------------------------------------------------
  // Port register
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready    <= 1'b0;
      report_valid <= '0;
    end else begin
      req_ready    <= 1'b1;
      report_valid <= req_valid & {PORTS{req_ready}};
    end
  end

  always_ff @(posedge clk) begin
    report_dest <= req_dest;
  end

  //----------------------------------------------------------------------------
  // Counters and starvation token
  //----------------------------------------------------------------------------

  xbar_sched_voq_counters u_voq_counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .report_valid   (report_valid),
    .report_dest    (report_dest),
    .entry_enable   (entry_enable),
    .token_row      (token_row),
    .token_col      (token_col),
    .returned       (returned),
    .request        (entry_request),
    .issue          (entry_issue),
    .issue_rows     (entry_issue_rows),
    .token_pending  (token_pending),
    .overflow_count (overflow_count)
  );

  xbar_sched_starvation u_starvation (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .returned      (returned),
    .granted       (granted),
    .token_pending (token_pending),
    .token_row     (token_row),
    .token_col     (token_col)
  );

  //----------------------------------------------------------------------------
  // Matcher
  //----------------------------------------------------------------------------

  xbar_sched_matcher u_matcher (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .entry_request      (entry_request),
    .entry_issue        (entry_issue),
    .entry_issue_rows   (entry_issue_rows),
    .entry_plane        (entry_plane),
    .entry_valid        (entry_enable),
    .final_in_matched   (final_in_matched),
    .final_match_index  (final_match_index),
    .final_out_matched  (final_out_matched),
    .final_out_source   (final_out_source),
    .final_plane        (final_plane),
    .final_valid        (final_valid),
    .exit_request       (exit_request),
    .switched_busy      (switched_busy)
  );

  // Grants and returns
  for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_exit_row
    for (genvar output_port = 0; output_port < PORTS; output_port++) begin : g_exit
      localparam int VOQ = input_port * PORTS + output_port;

      assign granted[VOQ]  = gnt_valid[input_port]
                           & (gnt_dest[input_port * PORT_WIDTH +: PORT_WIDTH] == PORT_WIDTH'(output_port));
      assign returned[VOQ] = exit_request[VOQ] & ~granted[VOQ];
    end
  end

  //----------------------------------------------------------------------------
  // Distribution and switched-plane control
  //----------------------------------------------------------------------------

  xbar_sched_distribution u_distribution (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .plane_mask           (plane_mask),
    .iso_sync             (iso_sync),
    .sw_ready             (sw_ready),
    .entry_plane          (entry_plane),
    .entry_enable         (entry_enable),
    .final_in_matched     (final_in_matched),
    .final_match_index    (final_match_index),
    .final_out_matched    (final_out_matched),
    .final_out_source     (final_out_source),
    .final_plane          (final_plane),
    .final_valid          (final_valid),
    .switched_busy        (switched_busy),
    .gnt_valid            (gnt_valid),
    .gnt_dest             (gnt_dest),
    .gnt_plane            (gnt_plane),
    .rv_load              (rv_load),
    .rv_swap              (rv_swap),
    .rv_valid             (rv_valid),
    .rv_src               (rv_src),
    .plane_enabled        (plane_enabled),
    .sw_drained           (sw_drained),
    .cancel_pulse         (cancel_pulse),
    .isolation_loss_count (isolation_loss_count)
  );

  xbar_sched_sw_control u_sw_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .sw_rst_sync_n (sw_rst_sync_n),
    .sw_drained    (sw_drained),
    .sw_ready      (sw_ready),
    .sw_tile_rst_n (sw_tile_rst_n)
  );

endmodule
