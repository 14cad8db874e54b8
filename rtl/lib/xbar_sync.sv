//------------------------------------------------------------------------------
// xbar_sync.sv
// Two-stage synchronizer for level signals
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] synced
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage  <= data;
    synced <= stage;
  end

endmodule
