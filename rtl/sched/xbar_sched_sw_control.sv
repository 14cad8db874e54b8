//------------------------------------------------------------------------------
// xbar_sched_sw_control.sv
// Reset sequencing of the switched tiles
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_sched_sw_control (
  input  logic clk,
  input  logic rst_n,
  input  logic sw_rst_sync_n,
  input  logic sw_drained,
  output logic sw_ready,
  output logic sw_tile_rst_n
);

  // The wait covers the tile's own two-stage reset synchronizer with margin
  localparam int READY_DELAY = 4;
  localparam int DELAY_WIDTH = $clog2(READY_DELAY + 1);

  logic [DELAY_WIDTH-1:0] ready_delay;

  // The tile reset asserts once the planes are drained and releases at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_tile_rst_n <= 1'b0;
    end else if (sw_rst_sync_n) begin
      sw_tile_rst_n <= 1'b1;
    end else if (sw_drained) begin
      sw_tile_rst_n <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !sw_rst_sync_n) begin
      ready_delay <= '0;
    end else if (ready_delay != DELAY_WIDTH'(READY_DELAY)) begin
      ready_delay <= ready_delay + 1'b1;
    end
  end

  // Planes 6 and 7 are disabled in the first cycle that sees the reset
  assign sw_ready = sw_rst_sync_n & (ready_delay == DELAY_WIDTH'(READY_DELAY));

endmodule
