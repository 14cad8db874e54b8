//------------------------------------------------------------------------------
// xbar_tile_lane_out.sv
// One crossbar output with its output register
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_tile_lane_out
  import xbar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [PORTS-1:0]      select,
  input  logic [PORTS-1:0]      in_valid,
  input  logic [PORTS-1:0]      in_par,
  input  logic [LANES_DATA-1:0] in_data,
  output logic                  out_valid,
  output logic                  out_par,
  output logic [LANE_DATA-1:0]  out_data
);

  logic                 out_clk;
  logic [PORTS-1:0]     pick;
  logic                 next_valid;
  logic                 next_par;
  logic [LANE_DATA-1:0] next_data;

  // Qualified select
  // The input beat registers keep stale data while idle, so the select is
  // masked with the input valid here and an idle source gives a zero lane.
  // Reset is folded in so the outputs clear on the first edge of reset.
  assign pick = select & in_valid & {PORTS{rst_n}};

  // AND-OR select
  always_comb begin
    next_par  = 1'b0;
    next_data = '0;
    for (int i = 0; i < PORTS; i++) begin
      next_par  = next_par | (pick[i] & in_par[i]);
      next_data = next_data | ({LANE_DATA{pick[i]}} & in_data[LANE_DATA*i +: LANE_DATA]);
    end
  end

  assign next_valid = |pick;

  // Output register
  // The clock runs to load a beat, to clear the previous one and during reset.
  // An idle output that is already zero keeps its clock stopped.
  xbar_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (next_valid | out_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_valid <= next_valid;
    out_par   <= next_par;
    out_data  <= next_data;
  end

endmodule
