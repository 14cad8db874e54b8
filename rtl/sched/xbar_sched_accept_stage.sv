//------------------------------------------------------------------------------
// xbar_sched_accept_stage.sv
// Accept step of one matching iteration
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_sched_accept_stage
  import xbar_pkg::*;
(
  input  logic [PORTS-1:0]      grant_valid,
  input  logic [DEST_WIDTH-1:0] grant_index,
  input  logic [PORTS-1:0]      in_matched,
  input  logic [DEST_WIDTH-1:0] match_index,
  input  logic [PORTS-1:0]      out_matched,
  input  logic [DEST_WIDTH-1:0] accept_last,
  output logic [PORTS-1:0]      accepted,
  output logic [PORTS-1:0]      next_in_matched,
  output logic [DEST_WIDTH-1:0] next_match_index,
  output logic [PORTS-1:0]      next_out_matched
);

  logic [PORTS-1:0] choice [PORTS];
  logic [PORTS-1:0] out_accepted;

  for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_input
    logic [PORTS-1:0]      offer;
    logic [PORT_WIDTH-1:0] choice_index;

    always_comb begin
      for (int output_port = 0; output_port < PORTS; output_port++) begin
        offer[output_port] = grant_valid[output_port]
                           & (grant_index[output_port * PORT_WIDTH +: PORT_WIDTH] == PORT_WIDTH'(input_port));
      end
    end

    xbar_rr_arbiter #(
      .WIDTH (PORTS)
    ) u_arbiter (
      .request     (offer),
      .last        (accept_last[input_port * PORT_WIDTH +: PORT_WIDTH]),
      .grant       (choice[input_port]),
      .grant_index (choice_index),
      .granted     (accepted[input_port])
    );

    assign next_in_matched[input_port] = in_matched[input_port] | accepted[input_port];

    assign next_match_index[input_port * PORT_WIDTH +: PORT_WIDTH] =
      accepted[input_port] ? choice_index : match_index[input_port * PORT_WIDTH +: PORT_WIDTH];
  end

  // Outputs taken in this iteration
  always_comb begin
    out_accepted = '0;
    for (int input_port = 0; input_port < PORTS; input_port++) begin
      out_accepted = out_accepted | choice[input_port];
    end
  end

  assign next_out_matched = out_matched | out_accepted;

endmodule
