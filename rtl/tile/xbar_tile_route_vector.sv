//------------------------------------------------------------------------------
// xbar_tile_route_vector.sv
// Double-buffered route vector with one-hot selects
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_tile_route_vector
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   rv_load,
  input  logic                   rv_swap,
  input  logic [PORTS-1:0]       rv_valid,
  input  logic [DEST_WIDTH-1:0]  rv_src,
  output logic [PORTS*PORTS-1:0] select
);

  logic                   shadow_clk;
  logic                   active_clk;
  logic                   shadow_loaded;
  logic [PORTS-1:0]       shadow_valid;
  logic [DEST_WIDTH-1:0]  shadow_src;
  logic [PORTS-1:0]       route_valid;
  logic [PORTS*PORTS-1:0] decoded;

  // Shadow register
  xbar_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (rv_load),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_valid <= rv_valid;
    shadow_src   <= rv_src;
  end

  // Shadow loaded flag
  // A load in the same cycle as a swap goes to the shadow, while the swap
  // moves the previous shadow, so the flag stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_loaded <= 1'b0;
    end else if (rv_load) begin
      shadow_loaded <= 1'b1;
    end else if (rv_swap) begin
      shadow_loaded <= 1'b0;
    end
  end

  // One-hot decode
  // Without a load since the previous swap every select decodes to zero, so a
  // route vector never serves a second slot.
  for (genvar j = 0; j < PORTS; j++) begin : g_output
    assign route_valid[j] = shadow_valid[j] & shadow_loaded & rst_n;

    for (genvar i = 0; i < PORTS; i++) begin : g_input
      assign decoded[PORTS*j+i] = route_valid[j] & (shadow_src[PORT_WIDTH*j +: PORT_WIDTH] == PORT_WIDTH'(i));
    end
  end

  // Active register
  xbar_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (rv_swap | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    select <= decoded;
  end

endmodule
