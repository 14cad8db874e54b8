//------------------------------------------------------------------------------
// xbar_tile_lane_in.sv
// Lane input register and parity check
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_tile_lane_in
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 lane_valid,
  input  logic                 lane_par,
  input  logic [LANE_DATA-1:0] lane_data,
  output logic                 valid,
  output logic                 par,
  output logic [LANE_DATA-1:0] data,
  output logic                 par_err
);

  logic beat_clk;

  // Valid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= lane_valid;
    end
  end

  // Beat register
  // Data and parity hold their last beat while the lane is idle. Consumers
  // must qualify them with valid.
  xbar_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (lane_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    par  <= lane_par;
    data <= lane_data;
  end

  // Parity check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      par_err <= 1'b0;
    end else begin
      par_err <= valid & (^{par, data});
    end
  end

endmodule
