//------------------------------------------------------------------------------
// xbar_err_counters.sv
// Error counters and the core side of the ring refresh
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_err_counters
  import xbar_pkg::*;
#(
  parameter int COUNTERS     = PLANES + 3,
  parameter int STATUS_WIDTH = PLANES + 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ring_clk,
  input  logic                                scan_en,

  // Error events
  input  logic [PLANES-1:0][PORTS-1:0]        par_err,
  input  logic [4:0]                          overflow_count,
  input  logic                                cancel_pulse,
  input  logic [5:0]                          isolation_loss_count,

  // Scheduler status
  input  logic [PLANES-1:0]                   plane_enabled,
  input  logic                                sw_drained,
  input  logic                                sw_tile_rst_n,
  input  logic                                iso_sync,

  // Refresh handshake, ring side
  input  logic                                refresh_request,
  input  logic [PORTS-1:0]                    port_clear,
  output logic                                refresh_acknowledge,
  output logic                                core_rst_ring_n,
  output logic [COUNTERS-1:0][ERR_WIDTH-1:0]  held_counts,
  output logic [PORTS-1:0]                    held_ports,
  output logic [STATUS_WIDTH-1:0]             held_status
);

  localparam int OVERFLOWS        = PLANES;
  localparam int CANCELLED        = PLANES + 1;
  localparam int ISOLATION_LOSSES = PLANES + 2;

  logic [PLANES-1:0][PORTS-1:0]       par_err_q;
  logic [COUNTERS-1:0][ERR_WIDTH-1:0] counts;
  logic [PORTS-1:0]                   error_ports;
  logic [PORTS-1:0]                   error_ports_next;
  logic [PORTS-1:0]                   new_error_ports;
  logic [PORTS-1:0]                   cleared_ports;
  logic                               request_sync;
  logic                               acknowledge_toggle;
  logic                               capture;
  logic                               held_clk;

  function automatic logic [ERR_WIDTH-1:0] popcount(input logic [PORTS-1:0] bits);
    logic [ERR_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < PORTS; i++) begin
      total = total + ERR_WIDTH'(bits[i]);
    end
    return total;
  endfunction

  //----------------------------------------------------------------------------
  // Event counters
  //----------------------------------------------------------------------------

  // Parity input register
  // The tiles sit up to half the core width away, so their pulses are
  // registered here before the popcount.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      par_err_q <= '0;
    end else begin
      par_err_q <= par_err;
    end
  end

  // Counters wrap freely and only rst_n clears them. The ring node clears a
  // counter by moving its own baseline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        counts[p] <= counts[p] + popcount(par_err_q[p]);
      end
      counts[OVERFLOWS]        <= counts[OVERFLOWS] + ERR_WIDTH'(overflow_count);
      counts[CANCELLED]        <= counts[CANCELLED] + ERR_WIDTH'(cancel_pulse);
      counts[ISOLATION_LOSSES] <= counts[ISOLATION_LOSSES] + ERR_WIDTH'(isolation_loss_count);
    end
  end

  // Error port bitmap
  // A port that errs in the cycle in which its bit is cleared stays set.
  always_comb begin
    new_error_ports = '0;
    for (int p = 0; p < PLANES; p++) begin
      new_error_ports = new_error_ports | par_err_q[p];
    end
  end

  assign cleared_ports    = capture ? port_clear : '0;
  assign error_ports_next = (error_ports & ~cleared_ports) | new_error_ports;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_ports <= '0;
    end else begin
      error_ports <= error_ports_next;
    end
  end

  //----------------------------------------------------------------------------
  // Refresh handshake
  //----------------------------------------------------------------------------

  // Request toggle from the ring
  xbar_sync u_sync_request (
    .clk    (clk),
    .data   (refresh_request),
    .synced (request_sync)
  );

  // A request is pending while the synchronized toggle differs from the
  // acknowledge. port_clear is held by the ring node until the acknowledge
  // returns, so it is stable whenever capture samples it.
  assign capture = rst_n & (request_sync ^ acknowledge_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (capture) begin
      acknowledge_toggle <= request_sync;
    end
  end

  // Held data
  // The held register has no reset, so a core reset can never change it
  // while the ring node samples it.
  xbar_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_counts <= counts;
    held_ports  <= error_ports_next;
    held_status <= {iso_sync, ~sw_tile_rst_n, sw_drained, plane_enabled};
  end

  // Acknowledge toggle to the ring
  xbar_sync u_sync_acknowledge (
    .clk    (ring_clk),
    .data   (acknowledge_toggle),
    .synced (refresh_acknowledge)
  );

  // Core reset state to the ring
  xbar_sync u_sync_core_reset (
    .clk    (ring_clk),
    .data   (rst_n),
    .synced (core_rst_ring_n)
  );

endmodule
