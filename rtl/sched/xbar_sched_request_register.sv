//------------------------------------------------------------------------------
// xbar_sched_request_register.sv
// Request matrix pipeline register, clock-gated by row
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_sched_request_register
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [VOQS-1:0]      request,
  input  logic [PORTS-1:0]     request_rows,
  output logic [VOQS-1:0]      request_q,
  output logic [PORTS-1:0]     request_rows_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_rows_q <= '0;
    end else begin
      request_rows_q <= request_rows;
    end
  end

  // A row is clocked while it or the row behind it holds a request, so an
  // empty row is written with zeros once. Reset opens every gate.
  for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_row
    logic             row_enable;
    logic             row_clk;
    logic [PORTS-1:0] row_q;

    assign row_enable = request_rows[input_port] | request_rows_q[input_port] | ~rst_n;

    xbar_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= request[input_port * PORTS +: PORTS];
    end

    assign request_q[input_port * PORTS +: PORTS] = row_q;
  end

endmodule
