//------------------------------------------------------------------------------
// xbar_ring_node.sv
// Register ring node with the error counter copies
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_ring_node
  import xbar_pkg::*;
#(
  parameter int COUNTERS     = PLANES + 3,
  parameter int STATUS_WIDTH = PLANES + 3
) (
  input  logic                                ring_clk,
  input  logic                                rst_n,

  // Ring words
  input  logic                                ring_in_valid,
  input  logic                                ring_in_write,
  input  logic                                ring_in_ack,
  input  logic [15:0]                         ring_in_addr,
  input  logic [31:0]                         ring_in_data,
  output logic                                ring_out_valid,
  output logic                                ring_out_write,
  output logic                                ring_out_ack,
  output logic [15:0]                         ring_out_addr,
  output logic [31:0]                         ring_out_data,

  // Configuration
  output logic [PLANES-1:0]                   plane_mask,

  // Refresh handshake, core side
  output logic                                refresh_request,
  output logic [PORTS-1:0]                    port_clear,
  input  logic                                refresh_acknowledge,
  input  logic                                core_rst_ring_n,
  input  logic [COUNTERS-1:0][ERR_WIDTH-1:0]  held_counts,
  input  logic [PORTS-1:0]                    held_ports,
  input  logic [STATUS_WIDTH-1:0]             held_status
);

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_PLANE_ENABLE = 8'h01;
  localparam logic [7:0]  ADDR_STATUS       = 8'h02;
  localparam logic [7:0]  ADDR_COUNTERS     = 8'h10;
  localparam logic [7:0]  ADDR_ERROR_PORTS  = ADDR_COUNTERS + 8'(COUNTERS);
  localparam logic [31:0] ID_VALUE          = 32'h5842_4152;

  logic                               node_hit;
  logic [7:0]                         register;
  logic                               counter_hit;
  logic [COUNTERS-1:0]                counter_select;
  logic [ERR_WIDTH-1:0]               selected_copy;
  logic [ERR_WIDTH-1:0]               selected_baseline;
  logic [ERR_WIDTH-1:0]               counter_value;
  logic                               register_exists;
  logic                               act;
  logic                               read;
  logic                               write;
  logic [31:0]                        register_value;
  logic                               ack_next;
  logic [31:0]                        data_next;

  logic                               refresh_pending;
  logic                               refresh_done;
  logic                               launch;
  logic                               copy_valid;
  logic                               stale;
  logic [PORTS-1:0]                   clear_request;
  logic [PORTS-1:0]                   clear_write;
  logic [PORTS-1:0]                   clear_kept;

  logic [COUNTERS-1:0][ERR_WIDTH-1:0] copy_counts;
  logic [PORTS-1:0]                   copy_ports;
  logic [STATUS_WIDTH-1:0]            copy_status;
  logic [COUNTERS-1:0][ERR_WIDTH-1:0] baseline;
  logic [COUNTERS-1:0][ERR_WIDTH-1:0] last_read;

  //----------------------------------------------------------------------------
  // Address decode
  //----------------------------------------------------------------------------

  assign node_hit      = ring_in_valid & (ring_in_addr[15:8] == RING_NODE_ID);
  assign register      = ring_in_addr[7:0];
  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      counter_select[k] = (register == ADDR_COUNTERS + 8'(k));
    end
  end

  assign counter_hit = |counter_select;

  assign register_exists = counter_hit
                         | (register == ADDR_ID)
                         | (register == ADDR_PLANE_ENABLE)
                         | (register == ADDR_STATUS)
                         | (register == ADDR_ERROR_PORTS);

  assign act   = rst_n & node_hit & register_exists;
  assign read  = act & ~ring_in_write;
  assign write = act & ring_in_write;

  //----------------------------------------------------------------------------
  // Read data
  //----------------------------------------------------------------------------

  assign stale = ~copy_valid;

  always_comb begin
    selected_copy     = '0;
    selected_baseline = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      selected_copy     = selected_copy | (copy_counts[k] & {ERR_WIDTH{counter_select[k]}});
      selected_baseline = selected_baseline | (baseline[k] & {ERR_WIDTH{counter_select[k]}});
    end
  end

  assign counter_value = selected_copy - selected_baseline;

  always_comb begin
    register_value = '0;
    if (register == ADDR_ID) begin
      register_value = ID_VALUE;
    end
    if (register == ADDR_PLANE_ENABLE) begin
      register_value[PLANES-1:0] = plane_mask;
    end
    if (register == ADDR_STATUS) begin
      register_value[STATUS_WIDTH-1:0] = copy_status;
      register_value[31]               = stale;
    end
    if (counter_hit) begin
      register_value[ERR_WIDTH-1:0] = counter_value;
      register_value[31]            = stale;
    end
    if (register == ADDR_ERROR_PORTS) begin
      register_value[PORTS-1:0] = copy_ports;
      register_value[31]        = stale;
    end
  end

  //----------------------------------------------------------------------------
  // Word forwarding
  //----------------------------------------------------------------------------

  // In reset every word still passes, but words for this node leave with
  // ack clear so that the master sees them refused.
  always_comb begin
    ack_next  = ring_in_ack;
    data_next = ring_in_data;
    if (node_hit & ~rst_n) begin
      ack_next = 1'b0;
    end
    if (act) begin
      ack_next = 1'b1;
    end
    if (read) begin
      data_next = register_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_write <= ring_in_write;
    ring_out_ack   <= ack_next;
    ring_out_addr  <= ring_in_addr;
    ring_out_data  <= data_next;
  end

  //----------------------------------------------------------------------------
  // Configuration
  //----------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      plane_mask <= '1;
    end else if (write & (register == ADDR_PLANE_ENABLE)) begin
      plane_mask <= ring_in_data[PLANES-1:0];
    end
  end

  //----------------------------------------------------------------------------
  // Refresh handshake
  //----------------------------------------------------------------------------

  // A new request is launched only when the acknowledge already matches the
  // request. After a reset of this node alone the two can differ, and the
  // core side then brings them back together without a launch.
  assign refresh_done = refresh_pending & (refresh_acknowledge == refresh_request);
  assign launch       = rst_n & ~refresh_pending & (refresh_acknowledge == refresh_request);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      refresh_request <= 1'b0;
      refresh_pending <= 1'b0;
    end else if (launch) begin
      refresh_request <= ~refresh_request;
      refresh_pending <= 1'b1;
    end else if (refresh_done) begin
      refresh_pending <= 1'b0;
    end
  end

  // Port clears
  // clear_request gathers writes until the next launch, including a write in
  // the launch cycle itself. port_clear is loaded only at a launch and has no
  // reset, so it stays stable while the core side may sample it.
  assign clear_write = (write & (register == ADDR_ERROR_PORTS)) ? ring_in_data[PORTS-1:0] : '0;
  assign clear_kept  = launch ? '0 : clear_request;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      clear_request <= '0;
    end else begin
      clear_request <= clear_kept | clear_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      port_clear <= clear_request;
    end
  end

  //----------------------------------------------------------------------------
  // Counter copies
  //----------------------------------------------------------------------------

  // The core side captures nothing while it is in reset, so the copies keep
  // their last value then. A core reset lasts at least four ring cycles, so
  // a refresh captured before it has returned before copy_valid can rise
  // again, and the first copy after that holds counts from after the reset.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      copy_counts <= '0;
      copy_ports  <= '0;
      copy_status <= '0;
    end else if (refresh_done) begin
      copy_counts <= held_counts;
      copy_ports  <= held_ports;
      copy_status <= held_status;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else if (!core_rst_ring_n) begin
      copy_valid <= 1'b0;
    end else if (refresh_done) begin
      copy_valid <= 1'b1;
    end
  end

  // Baselines
  // A read keeps the raw copy as last read and a clear moves the baseline up
  // to it, so a repeated clear never wraps and no later event is lost. Both
  // are held at zero while the copies are stale, which a reset of this node
  // also makes them, so they need no reset term of their own.
  always_ff @(posedge ring_clk) begin
    if (!copy_valid) begin
      last_read <= '0;
      baseline  <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (read & counter_select[k]) begin
          last_read[k] <= copy_counts[k];
        end
        if (write & counter_select[k]) begin
          baseline[k] <= last_read[k];
        end
      end
    end
  end

endmodule
