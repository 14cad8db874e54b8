//------------------------------------------------------------------------------
// xbar_sched_matcher.sv
// Pipelined request-grant-accept matcher with two pointer sets
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_sched_matcher
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [VOQS-1:0]        entry_request,
  input  logic [VOQS-1:0]        entry_issue,
  input  logic [PORTS-1:0]       entry_issue_rows,
  input  logic [PLANE_WIDTH-1:0] entry_plane,
  input  logic                   entry_valid,
  output logic [PORTS-1:0]       final_in_matched,
  output logic [DEST_WIDTH-1:0]  final_match_index,
  output logic [PORTS-1:0]       final_out_matched,
  output logic [DEST_WIDTH-1:0]  final_out_source,
  output logic [PLANE_WIDTH-1:0] final_plane,
  output logic                   final_valid,
  output logic [VOQS-1:0]        exit_request,
  output logic                   switched_busy
);

  localparam int STAGES = 2 * ITERATIONS;

  // Stage boundaries
  // Boundary 0 is the entering matching and boundary s the register after
  // pipeline cycle s. The request matrix has one more register for returns.
  logic [VOQS-1:0]        stage_request      [STAGES+1];
  logic [PORTS-1:0]       stage_request_rows [STAGES+1];
  logic [PORTS-1:0]       stage_in_matched   [STAGES];
  logic [DEST_WIDTH-1:0]  stage_match_index  [STAGES];
  logic [PORTS-1:0]       stage_out_matched  [STAGES];
  logic [PLANE_WIDTH-1:0] stage_plane        [STAGES];
  logic                   stage_valid        [STAGES];

  logic [PORTS-1:0]       grant_valid        [ITERATIONS];
  logic [DEST_WIDTH-1:0]  grant_index        [ITERATIONS];
  logic [PORTS-1:0]       grant_valid_q      [ITERATIONS];
  logic [DEST_WIDTH-1:0]  grant_index_q      [ITERATIONS];

  logic [PORTS-1:0]       accepted           [ITERATIONS];
  logic [PORTS-1:0]       next_in_matched    [ITERATIONS];
  logic [DEST_WIDTH-1:0]  next_match_index   [ITERATIONS];
  logic [PORTS-1:0]       next_out_matched   [ITERATIONS];

  // Entering matching
  assign stage_request[0]      = entry_issue;
  assign stage_request_rows[0] = entry_issue_rows;
  assign stage_in_matched[0]   = '0;
  assign stage_match_index[0]  = '0;
  assign stage_out_matched[0]  = '0;
  assign stage_plane[0]        = entry_plane;
  assign stage_valid[0]        = entry_valid;

  //----------------------------------------------------------------------------
  // Pointer sets
  //----------------------------------------------------------------------------

  // Every grant step in a cycle belongs to a matching of the current parity
  // and every accept step to one of the other. The even and odd sets
  // therefore trade places each cycle, which keeps a parity select off the
  // arbiter inputs.
  logic [DEST_WIDTH-1:0] grant_last_now;
  logic [DEST_WIDTH-1:0] grant_last_other;
  logic [DEST_WIDTH-1:0] grant_last_read;
  logic [DEST_WIDTH-1:0] first_grant_index;
  logic [DEST_WIDTH-1:0] accept_last_now;
  logic [DEST_WIDTH-1:0] accept_last_other;

  // A grant pointer moves when its set is next read, one cycle after the
  // first accept. Boundary 2 then holds the outputs matched in iteration 1,
  // and the pointer write is off the end of the accept path.
  always_ff @(posedge clk) begin
    first_grant_index <= grant_index_q[0];
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      grant_last_read[port * PORT_WIDTH +: PORT_WIDTH] =
        stage_out_matched[2][port] ? first_grant_index[port * PORT_WIDTH +: PORT_WIDTH]
                                   : grant_last_now[port * PORT_WIDTH +: PORT_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_last_now    <= '1;
      grant_last_other  <= '1;
      accept_last_now   <= '1;
      accept_last_other <= '1;
    end else begin
      grant_last_now   <= grant_last_other;
      grant_last_other <= grant_last_read;
      accept_last_now  <= accept_last_other;
      for (int port = 0; port < PORTS; port++) begin
        accept_last_other[port * PORT_WIDTH +: PORT_WIDTH] <=
          accepted[0][port] ? next_match_index[0][port * PORT_WIDTH +: PORT_WIDTH]
                            : accept_last_now[port * PORT_WIDTH +: PORT_WIDTH];
      end
    end
  end

  //----------------------------------------------------------------------------
  // Iterations
  //----------------------------------------------------------------------------

  for (genvar iteration = 0; iteration < ITERATIONS; iteration++) begin : g_iteration
    localparam int GRANT_IN  = 2 * iteration;
    localparam int ACCEPT_IN = 2 * iteration + 1;

    // Grant cycle
    logic [VOQS-1:0] grant_request;

    if (iteration == 0) begin : g_entry
      assign grant_request = entry_request;
    end else begin : g_later
      assign grant_request = stage_request[GRANT_IN];
    end

    xbar_sched_grant_stage u_grant (
      .request     (grant_request),
      .in_matched  (stage_in_matched[GRANT_IN]),
      .out_matched (stage_out_matched[GRANT_IN]),
      .grant_last  (grant_last_read),
      .grant_valid (grant_valid[iteration]),
      .grant_index (grant_index[iteration])
    );

    xbar_sched_request_register u_grant_request (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .request        (stage_request[GRANT_IN]),
      .request_rows   (stage_request_rows[GRANT_IN]),
      .request_q      (stage_request[ACCEPT_IN]),
      .request_rows_q (stage_request_rows[ACCEPT_IN])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[ACCEPT_IN] <= 1'b0;
      end else begin
        stage_valid[ACCEPT_IN] <= stage_valid[GRANT_IN];
      end
    end

    always_ff @(posedge clk) begin
      stage_in_matched[ACCEPT_IN]  <= stage_in_matched[GRANT_IN];
      stage_match_index[ACCEPT_IN] <= stage_match_index[GRANT_IN];
      stage_out_matched[ACCEPT_IN] <= stage_out_matched[GRANT_IN];
      stage_plane[ACCEPT_IN]       <= stage_plane[GRANT_IN];
      grant_valid_q[iteration]     <= grant_valid[iteration] & {PORTS{stage_valid[GRANT_IN]}};
      grant_index_q[iteration]     <= grant_index[iteration];
    end

    // Accept cycle
    xbar_sched_accept_stage u_accept (
      .grant_valid      (grant_valid_q[iteration]),
      .grant_index      (grant_index_q[iteration]),
      .in_matched       (stage_in_matched[ACCEPT_IN]),
      .match_index      (stage_match_index[ACCEPT_IN]),
      .out_matched      (stage_out_matched[ACCEPT_IN]),
      .accept_last      (accept_last_now),
      .accepted         (accepted[iteration]),
      .next_in_matched  (next_in_matched[iteration]),
      .next_match_index (next_match_index[iteration]),
      .next_out_matched (next_out_matched[iteration])
    );

    xbar_sched_request_register u_accept_request (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .request        (stage_request[ACCEPT_IN]),
      .request_rows   (stage_request_rows[ACCEPT_IN]),
      .request_q      (stage_request[ACCEPT_IN + 1]),
      .request_rows_q (stage_request_rows[ACCEPT_IN + 1])
    );

    if (iteration < ITERATIONS - 1) begin : g_next
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_valid[ACCEPT_IN + 1] <= 1'b0;
        end else begin
          stage_valid[ACCEPT_IN + 1] <= stage_valid[ACCEPT_IN];
        end
      end

      always_ff @(posedge clk) begin
        stage_in_matched[ACCEPT_IN + 1]  <= next_in_matched[iteration];
        stage_match_index[ACCEPT_IN + 1] <= next_match_index[iteration];
        stage_out_matched[ACCEPT_IN + 1] <= next_out_matched[iteration];
        stage_plane[ACCEPT_IN + 1]       <= stage_plane[ACCEPT_IN];
      end
    end
  end

  //----------------------------------------------------------------------------
  // Last accept cycle
  //----------------------------------------------------------------------------

  assign final_in_matched  = next_in_matched[ITERATIONS-1];
  assign final_match_index = next_match_index[ITERATIONS-1];
  assign final_out_matched = next_out_matched[ITERATIONS-1];
  assign final_plane       = stage_plane[STAGES-1];
  assign final_valid       = stage_valid[STAGES-1];
  assign exit_request      = stage_request[STAGES];

  // Route vector
  // An output that grants in the last iteration takes the input it granted
  // as its source. If the grant is refused, rv_valid stays low. This keeps
  // the last accept arbiter off the rv_src path.
  logic [DEST_WIDTH-1:0] earlier_source;

  always_comb begin
    earlier_source = '0;
    for (int output_port = 0; output_port < PORTS; output_port++) begin
      for (int input_port = 0; input_port < PORTS; input_port++) begin
        if (stage_in_matched[STAGES-1][input_port]
            && stage_match_index[STAGES-1][input_port * PORT_WIDTH +: PORT_WIDTH] == PORT_WIDTH'(output_port)) begin
          earlier_source[output_port * PORT_WIDTH +: PORT_WIDTH] =
            earlier_source[output_port * PORT_WIDTH +: PORT_WIDTH] | PORT_WIDTH'(input_port);
        end
      end
    end
  end

  always_comb begin
    for (int output_port = 0; output_port < PORTS; output_port++) begin
      final_out_source[output_port * PORT_WIDTH +: PORT_WIDTH] =
        grant_valid_q[ITERATIONS-1][output_port] ? grant_index_q[ITERATIONS-1][output_port * PORT_WIDTH +: PORT_WIDTH]
                                                 : earlier_source[output_port * PORT_WIDTH +: PORT_WIDTH];
    end
  end

  // Matchings for the switched planes in flight
  always_comb begin
    switched_busy = 1'b0;
    for (int stage = 1; stage < STAGES; stage++) begin
      switched_busy = switched_busy | (stage_valid[stage] & SWITCHED_PLANES[stage_plane[stage]]);
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_exit_rows;
  assign unused_exit_rows = ^stage_request_rows[STAGES];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
