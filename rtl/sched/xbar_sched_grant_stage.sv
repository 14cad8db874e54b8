//------------------------------------------------------------------------------
// xbar_sched_grant_stage.sv
// Grant step of one matching iteration
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_sched_grant_stage
  import xbar_pkg::*;
(
  input  logic [VOQS-1:0]       request,
  input  logic [PORTS-1:0]      in_matched,
  input  logic [PORTS-1:0]      out_matched,
  input  logic [DEST_WIDTH-1:0] grant_last,
  output logic [PORTS-1:0]      grant_valid,
  output logic [DEST_WIDTH-1:0] grant_index
);

  for (genvar output_port = 0; output_port < PORTS; output_port++) begin : g_output
    logic [PORTS-1:0] candidate;

    always_comb begin
      for (int input_port = 0; input_port < PORTS; input_port++) begin
        candidate[input_port] = request[input_port * PORTS + output_port]
                              & ~in_matched[input_port]
                              & ~out_matched[output_port];
      end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    xbar_rr_arbiter #(
      .WIDTH (PORTS)
    ) u_arbiter (
      .request     (candidate),
      .last        (grant_last[output_port * PORT_WIDTH +: PORT_WIDTH]),
      .grant       (),
      .grant_index (grant_index[output_port * PORT_WIDTH +: PORT_WIDTH]),
      .granted     (grant_valid[output_port])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
