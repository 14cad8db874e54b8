//------------------------------------------------------------------------------
// xbar_pkg.sv
// Parameters and frame order shared by the core
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

package xbar_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // Core size
  localparam int PORTS        = 16;
  localparam int PLANES       = 8;
  localparam int LANE_DATA    = 64;
  localparam int BEATS        = 8;

  // Scheduler
  localparam int COUNT_WIDTH  = 6;
  localparam int ITERATIONS   = 2;
  localparam int LEAD         = 2;
  localparam int STARVE_LIMIT = 64;

  // Register ring and error counters
  localparam logic [7:0] RING_NODE_ID = 8'h10;
  localparam int         ERR_WIDTH    = 16;

  // Scan chains
  localparam int TILE_CHAINS  = 4;
  localparam int CORE_CHAINS  = 7;

  // Derived widths
  localparam int PORT_WIDTH   = $clog2(PORTS);
  localparam int PLANE_WIDTH  = $clog2(PLANES);
  localparam int BEAT_WIDTH   = $clog2(BEATS);
  localparam int LANE_WIDTH   = LANE_DATA + 2;
  localparam int VOQS         = PORTS * PORTS;
  localparam int DEST_WIDTH   = PORTS * PORT_WIDTH;
  localparam int LANES_DATA   = PORTS * LANE_DATA;
  localparam int STARVE_WIDTH = $clog2(STARVE_LIMIT + 1);
  localparam int SCAN_CHAINS  = PLANES * TILE_CHAINS + CORE_CHAINS + 1;

  // Planes on VDD_SW
  localparam logic [PLANES-1:0] SWITCHED_PLANES = 8'hC0;

  // Frame order
  // Entry k is the plane served at frame position k. Planes 6 and 7 are kept
  // apart so that with them off no two idle frame cycles are adjacent.
  localparam logic [PLANES-1:0][PLANE_WIDTH-1:0] FRAME_ORDER = {
    3'd7, 3'd5, 3'd4, 3'd3, 3'd6, 3'd2, 3'd1, 3'd0
  };

  function automatic logic [PLANE_WIDTH-1:0] frame_plane(input logic [PLANE_WIDTH-1:0] position);
    return FRAME_ORDER[position];
  endfunction

  function automatic logic [PLANE_WIDTH-1:0] frame_position(input logic [PLANE_WIDTH-1:0] plane);
    logic [PLANE_WIDTH-1:0] position;
    position = '0;
    for (int k = 0; k < PLANES; k++) begin
      if (FRAME_ORDER[k] == plane) begin
        position = PLANE_WIDTH'(k);
      end
    end
    return position;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
