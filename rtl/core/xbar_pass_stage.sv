//------------------------------------------------------------------------------
// xbar_pass_stage.sv
// One register stage of the pass-through bus
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_pass_stage #(
  parameter int WIDTH = 257
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The bus must work with every other reset asserted, so it has no reset.
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
