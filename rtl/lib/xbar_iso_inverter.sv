//------------------------------------------------------------------------------
// xbar_iso_inverter.sv
// Inverter from the isolation request pin
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_iso_inverter (
  input  logic iso_req,
  output logic iso_n
);

  INVx2_ASAP7_75t_R u_inv (
    .A (iso_req),
    .Y (iso_n)
  );

endmodule
