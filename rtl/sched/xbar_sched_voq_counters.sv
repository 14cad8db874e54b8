//------------------------------------------------------------------------------
// xbar_sched_voq_counters.sv
// VOQ request counters and request formation
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_sched_voq_counters
  import xbar_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [PORTS-1:0]      report_valid,
  input  logic [DEST_WIDTH-1:0] report_dest,
  input  logic                  entry_enable,
  input  logic [PORTS-1:0]      token_row,
  input  logic [PORTS-1:0]      token_col,
  input  logic [VOQS-1:0]       returned,
  output logic [VOQS-1:0]       request,
  output logic [VOQS-1:0]       issue,
  output logic [PORTS-1:0]      issue_rows,
  output logic                  token_pending,
  output logic [4:0]            overflow_count
);

  localparam logic [COUNT_WIDTH:0] COUNT_MAX = {1'b0, {COUNT_WIDTH{1'b1}}};

  logic [VOQS-1:0]  arrival;
  logic [VOQS-1:0]  pending;
  logic [VOQS-1:0]  withheld;
  logic [VOQS-1:0]  dropped;
  logic [PORTS-1:0] row_token_pending;
  logic [PORTS-1:0] col_token_pending;
  logic [PORTS-1:0] dropped_rows;
  logic [PORTS-1:0] dropped_rows_q;

  logic [COUNT_WIDTH-1:0] count [VOQS];

  //----------------------------------------------------------------------------
  // Request formation
  //----------------------------------------------------------------------------

  for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_arrival_row
    for (genvar output_port = 0; output_port < PORTS; output_port++) begin : g_arrival
      localparam int VOQ = input_port * PORTS + output_port;

      assign arrival[VOQ] = report_valid[input_port]
                          & (report_dest[input_port * PORT_WIDTH +: PORT_WIDTH] == PORT_WIDTH'(output_port));
      assign pending[VOQ] = (count[VOQ] != '0) | arrival[VOQ];
    end
  end

  // Starvation token
  // The token VOQ's own request is looked up in its row and in its column,
  // which keeps a 256-way select off the path into the first grant.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      row_token_pending[port] = 1'b0;
      col_token_pending[port] = 1'b0;
      for (int other = 0; other < PORTS; other++) begin
        row_token_pending[port] = row_token_pending[port] | (pending[port * PORTS + other] & token_col[other]);
        col_token_pending[port] = col_token_pending[port] | (pending[other * PORTS + port] & token_row[other]);
      end
    end
  end

  // Registered, so that the empty-holder test adds no load to the withheld
  // logic, which lies on the path from the port register to the drop count
  logic [PORTS-1:0] token_row_pending_q;

  always_ff @(posedge clk) begin
    token_row_pending_q <= row_token_pending & token_row;
  end

  assign token_pending = |token_row_pending_q;

  // Withheld requests and issue
  // The first grant step arbitrates before the plane enable is applied, so
  // the enable stays off the arbiter path. Its grants are dropped there.
  for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_request_row
    for (genvar output_port = 0; output_port < PORTS; output_port++) begin : g_request
      localparam int VOQ = input_port * PORTS + output_port;

      assign withheld[VOQ] = (token_row[input_port] & ~token_col[output_port] & row_token_pending[input_port])
                           | (token_col[output_port] & ~token_row[input_port] & col_token_pending[output_port]);
      assign request[VOQ]  = pending[VOQ] & ~withheld[VOQ];
      assign issue[VOQ]    = request[VOQ] & entry_enable;
    end

    assign issue_rows[input_port] = |issue[input_port * PORTS +: PORTS];
  end

  //----------------------------------------------------------------------------
  // Counters
  //----------------------------------------------------------------------------

  // A return can push a counter past its maximum only when a link layer has
  // broken its cap. The counter then saturates instead of wrapping.
  for (genvar voq = 0; voq < VOQS; voq++) begin : g_counter
    logic [COUNT_WIDTH:0]   total;
    logic [COUNT_WIDTH-1:0] next_count;
    logic                   count_enable;
    logic                   count_clk;
    logic [COUNT_WIDTH-1:0] count_q;

    assign total = {1'b0, count[voq]}
                 + (COUNT_WIDTH + 1)'(arrival[voq])
                 + (COUNT_WIDTH + 1)'(returned[voq])
                 - (COUNT_WIDTH + 1)'(issue[voq]);

    assign dropped[voq] = arrival[voq] & (total > COUNT_MAX);
    assign next_count   = (total > COUNT_MAX) ? COUNT_MAX[COUNT_WIDTH-1:0] : total[COUNT_WIDTH-1:0];

    assign count_enable = arrival[voq] | returned[voq] | issue[voq] | ~rst_n;

    xbar_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_enable),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= next_count;
      end
    end

    assign count[voq] = count_q;
  end

  //----------------------------------------------------------------------------
  // Overflow count
  //----------------------------------------------------------------------------

  always_comb begin
    for (int input_port = 0; input_port < PORTS; input_port++) begin
      dropped_rows[input_port] = |dropped[input_port * PORTS +: PORTS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_rows_q <= '0;
      overflow_count <= '0;
    end else begin
      dropped_rows_q <= dropped_rows;
      overflow_count <= 5'($countones(dropped_rows_q));
    end
  end

endmodule
