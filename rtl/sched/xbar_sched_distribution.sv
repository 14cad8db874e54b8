//------------------------------------------------------------------------------
// xbar_sched_distribution.sv
// Frame order, plane enable, grants and route vectors
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_sched_distribution
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [PLANES-1:0]      plane_mask,
  input  logic                   iso_sync,
  input  logic                   sw_ready,
  output logic [PLANE_WIDTH-1:0] entry_plane,
  output logic                   entry_enable,
  input  logic [PORTS-1:0]       final_in_matched,
  input  logic [DEST_WIDTH-1:0]  final_match_index,
  input  logic [PORTS-1:0]       final_out_matched,
  input  logic [DEST_WIDTH-1:0]  final_out_source,
  input  logic [PLANE_WIDTH-1:0] final_plane,
  input  logic                   final_valid,
  input  logic                   switched_busy,
  output logic [PORTS-1:0]       gnt_valid,
  output logic [DEST_WIDTH-1:0]  gnt_dest,
  output logic [PLANE_WIDTH-1:0] gnt_plane,
  output logic [PLANES-1:0]      rv_load,
  output logic [PLANES-1:0]      rv_swap,
  output logic [PORTS-1:0]       rv_valid,
  output logic [DEST_WIDTH-1:0]  rv_src,
  output logic [PLANES-1:0]      plane_enabled,
  output logic                   sw_drained,
  output logic                   cancel_pulse,
  output logic [5:0]             isolation_loss_count
);

  localparam int TILE_LATENCY = 2;
  localparam int SWAP_DELAY   = 2 * ITERATIONS + LEAD;
  localparam int SWAP_STEP    = ((1 - SWAP_DELAY) % PLANES + PLANES) % PLANES;
  localparam int CELL_CYCLES  = LEAD + BEATS + TILE_LATENCY;
  localparam int WINDOW_WIDTH = $clog2(CELL_CYCLES);
  localparam int SYNC_STAGES  = 2;
  localparam int LOSS_WINDOW  = CELL_CYCLES + SYNC_STAGES;
  localparam int CELLS_WIDTH  = $clog2(PORTS + 1);
  localparam int SUM_WIDTH    = $clog2(LOSS_WINDOW * PORTS + 1);
  localparam int LOSS_MAX     = 63;

  //----------------------------------------------------------------------------
  // Frame and plane enable
  //----------------------------------------------------------------------------

  logic [PLANE_WIDTH-1:0] frame_counter;
  logic [PLANES-1:0]      mask_effective;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_counter <= '0;
    end else begin
      frame_counter <= frame_counter + 1'b1;
    end
  end

  assign entry_plane = frame_plane(frame_counter);

  // A new mask takes effect at frame position 0
  always_ff @(posedge clk) begin
    if (!rst_n || frame_counter == PLANE_WIDTH'(PLANES - 1)) begin
      mask_effective <= plane_mask;
    end
  end

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      plane_enabled[plane] = mask_effective[plane] & (~SWITCHED_PLANES[plane] | (~iso_sync & sw_ready));
    end
  end

  assign entry_enable = plane_enabled[entry_plane];

  //----------------------------------------------------------------------------
  // Enable re-test
  //----------------------------------------------------------------------------

  logic                  complete;
  logic                  cancel;
  logic                  load;

  // A matching with any request has at least one match. An empty one is
  // neither loaded nor counted when it is cancelled.
  assign complete = final_valid & plane_enabled[final_plane];
  assign load     = complete & (|final_in_matched);
  assign cancel   = final_valid & ~plane_enabled[final_plane] & (|final_in_matched);

  //----------------------------------------------------------------------------
  // Grant and route vector registers
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid    <= '0;
      rv_load      <= '0;
      cancel_pulse <= 1'b0;
    end else begin
      gnt_valid    <= final_in_matched & {PORTS{complete}};
      rv_load      <= load ? PLANES'(1) << final_plane : '0;
      cancel_pulse <= cancel;
    end
  end

  // Bus registers, loaded once per matching
  logic load_enable;
  logic load_clk;

  assign load_enable = load | ~rst_n;

  xbar_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_enable),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      gnt_dest  <= '0;
      gnt_plane <= '0;
      rv_valid  <= '0;
      rv_src    <= '0;
    end else begin
      gnt_dest  <= final_match_index;
      gnt_plane <= final_plane;
      rv_valid  <= final_out_matched;
      rv_src    <= final_out_source;
    end
  end

  // Each tile swaps once per frame, LEAD cycles after its grants are at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rv_swap <= '0;
    end else begin
      rv_swap <= PLANES'(1) << frame_plane(frame_counter + PLANE_WIDTH'(SWAP_STEP));
    end
  end

  //----------------------------------------------------------------------------
  // Drain status
  //----------------------------------------------------------------------------

  logic                    switched_grant;
  logic [WINDOW_WIDTH-1:0] cell_window;

  assign switched_grant = (|gnt_valid) & SWITCHED_PLANES[gnt_plane];

  // A granted cell keeps its plane busy until its last beat leaves the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_window <= '0;
    end else if (switched_grant) begin
      cell_window <= WINDOW_WIDTH'(CELL_CYCLES - 1);
    end else if (cell_window != '0) begin
      cell_window <= cell_window - 1'b1;
    end
  end

  assign sw_drained = ~switched_busy
                    & ~(entry_enable & SWITCHED_PLANES[entry_plane])
                    & ~switched_grant
                    & (cell_window == '0);

  //----------------------------------------------------------------------------
  // Isolation losses
  //----------------------------------------------------------------------------

  // The clamps act on the raw iso_req, which can rise SYNC_STAGES cycles
  // before iso_sync. Cells granted to the switched planes in the last
  // LOSS_WINDOW cycles, this one included, can therefore have a beat at a
  // clamped output, and they are counted in the first cycle of iso_sync.
  logic [CELLS_WIDTH-1:0] switched_cells;
  logic [CELLS_WIDTH-1:0] history [LOSS_WINDOW-1];
  logic [SUM_WIDTH-1:0]   history_sum;
  logic [SUM_WIDTH-1:0]   window_sum;
  logic                   iso_seen;
  logic                   history_enable;
  logic                   history_clk;

  assign switched_cells = SWITCHED_PLANES[gnt_plane] ? CELLS_WIDTH'($countones(gnt_valid)) : '0;

  // The history is all zero when its sum is, so it can stop shifting
  assign history_enable = (switched_cells != '0) | (history_sum != '0) | ~rst_n;

  xbar_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (history_enable),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      for (int age = 0; age < LOSS_WINDOW - 1; age++) begin
        history[age] <= '0;
      end
      history_sum <= '0;
    end else begin
      history[0] <= switched_cells;
      for (int age = 1; age < LOSS_WINDOW - 1; age++) begin
        history[age] <= history[age - 1];
      end
      history_sum <= history_sum + SUM_WIDTH'(switched_cells) - SUM_WIDTH'(history[LOSS_WINDOW - 2]);
    end
  end

  assign window_sum = history_sum + SUM_WIDTH'(switched_cells);

  // Up to four switched grants fit in the window, 64 cells, one more than the
  // count output carries. The excess is counted in the following cycles. The
  // window is registered first to keep the adders in separate cycles.
  logic [SUM_WIDTH-1:0] loss_window;
  logic [SUM_WIDTH-1:0] loss_carry;
  logic [SUM_WIDTH-1:0] loss_total;
  logic [SUM_WIDTH-1:0] loss_now;

  assign loss_total = loss_carry + loss_window;
  assign loss_now   = (loss_total > SUM_WIDTH'(LOSS_MAX)) ? SUM_WIDTH'(LOSS_MAX) : loss_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iso_seen             <= 1'b0;
      loss_window          <= '0;
      loss_carry           <= '0;
      isolation_loss_count <= '0;
    end else begin
      iso_seen             <= iso_sync;
      loss_window          <= (iso_sync && !iso_seen) ? window_sum : '0;
      loss_carry           <= loss_total - loss_now;
      isolation_loss_count <= loss_now[5:0];
    end
  end

endmodule
