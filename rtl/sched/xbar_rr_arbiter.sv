//------------------------------------------------------------------------------
// xbar_rr_arbiter.sv
// Round-robin arbiter built from two priority trees
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_rr_arbiter #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [$clog2(WIDTH)-1:0] last,
  output logic [WIDTH-1:0]         grant,
  output logic [$clog2(WIDTH)-1:0] grant_index,
  output logic                     granted
);

  localparam int INDEX_WIDTH = $clog2(WIDTH);

  // Lowest request as {found, index}
  // A binary tree of log2(WIDTH) levels. Each node takes its lower half if
  // that half has a request, else its upper half.
  function automatic logic [INDEX_WIDTH:0] lowest(input logic [WIDTH-1:0] bits);
    logic [INDEX_WIDTH:0] node [2 * WIDTH];
    for (int leaf = 0; leaf < WIDTH; leaf++) begin
      node[WIDTH + leaf] = {bits[leaf], INDEX_WIDTH'(leaf)};
    end
    for (int parent = WIDTH - 1; parent >= 1; parent--) begin
      node[parent][INDEX_WIDTH-1:0] = node[2 * parent][INDEX_WIDTH] ? node[2 * parent][INDEX_WIDTH-1:0]
                                                                    : node[2 * parent + 1][INDEX_WIDTH-1:0];
      node[parent][INDEX_WIDTH]     = node[2 * parent][INDEX_WIDTH] | node[2 * parent + 1][INDEX_WIDTH];
    end
    return node[1];
  endfunction

  logic [WIDTH-1:0]     above_last;
  logic [INDEX_WIDTH:0] upper_choice;
  logic [INDEX_WIDTH:0] any_choice;

  // Thermometer mask
  // The port after last has the highest priority. With last at the top
  // index the mask is empty and the plain lowest-first choice is the same.
  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      above_last[k] = INDEX_WIDTH'(k) > last;
    end
  end

  // First request above last, else the first overall
  assign upper_choice = lowest(request & above_last);
  assign any_choice   = lowest(request);

  assign granted     = any_choice[INDEX_WIDTH];
  assign grant_index = upper_choice[INDEX_WIDTH] ? upper_choice[INDEX_WIDTH-1:0] : any_choice[INDEX_WIDTH-1:0];

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      grant[k] = granted & (grant_index == INDEX_WIDTH'(k));
    end
  end

endmodule
