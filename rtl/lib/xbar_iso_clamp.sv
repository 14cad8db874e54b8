//------------------------------------------------------------------------------
// xbar_iso_clamp.sv
// Isolation clamp to zero, one kit AND per bit
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data,
  input  logic             iso_n,
  output logic [WIDTH-1:0] clamped
);

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data[b]),
      .B (iso_n),
      .Y (clamped[b])
    );
  end

endmodule
