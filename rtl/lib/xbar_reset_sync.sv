//------------------------------------------------------------------------------
// xbar_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Test-mode bypass from kit cells, so that case analysis on test_mode cuts
  // the raw reset in functional modes. A synthesized glitch-free mux keeps a
  // consensus term through rst_n, which would reach the whole reset tree.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (stage[1]),
    .Y  (rst_sync_n)
  );

endmodule
