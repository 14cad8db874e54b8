//------------------------------------------------------------------------------
// xbar_tile.sv
// One crossbar plane, 16 by 16 lanes
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_tile
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  // Chains are stitched after placement, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic [PORTS-1:0]       lane_in_valid,
  input  logic [PORTS-1:0]       lane_in_par,
  input  logic [LANES_DATA-1:0]  lane_in_data,
  output logic [PORTS-1:0]       lane_out_valid,
  output logic [PORTS-1:0]       lane_out_par,
  output logic [LANES_DATA-1:0]  lane_out_data,
  input  logic                   rv_load,
  input  logic                   rv_swap,
  input  logic [PORTS-1:0]       rv_valid,
  input  logic [DEST_WIDTH-1:0]  rv_src,
  output logic [PORTS-1:0]       par_err
);

  logic                   rst_sync_n;
  logic [PORTS-1:0]       in_valid;
  logic [PORTS-1:0]       in_par;
  logic [LANES_DATA-1:0]  in_data;
  logic [PORTS*PORTS-1:0] select;

  // Reset synchronizer
  xbar_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Input registers
  for (genvar i = 0; i < PORTS; i++) begin : g_lane_in
    xbar_tile_lane_in u_lane_in (
      .clk        (clk),
      .rst_n      (rst_sync_n),
      .scan_en    (scan_en),
      .lane_valid (lane_in_valid[i]),
      .lane_par   (lane_in_par[i]),
      .lane_data  (lane_in_data[LANE_DATA*i +: LANE_DATA]),
      .valid      (in_valid[i]),
      .par        (in_par[i]),
      .data       (in_data[LANE_DATA*i +: LANE_DATA]),
      .par_err    (par_err[i])
    );
  end

  // Route vector
  xbar_tile_route_vector u_route_vector (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .scan_en  (scan_en),
    .rv_load  (rv_load),
    .rv_swap  (rv_swap),
    .rv_valid (rv_valid),
    .rv_src   (rv_src),
    .select   (select)
  );

  // Crossbar and output registers
  for (genvar j = 0; j < PORTS; j++) begin : g_lane_out
    xbar_tile_lane_out u_lane_out (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (scan_en),
      .select    (select[PORTS*j +: PORTS]),
      .in_valid  (in_valid),
      .in_par    (in_par),
      .in_data   (in_data),
      .out_valid (lane_out_valid[j]),
      .out_par   (lane_out_par[j]),
      .out_data  (lane_out_data[LANE_DATA*j +: LANE_DATA])
    );
  end

  // Scan outputs
  assign scan_out = '0;

endmodule
