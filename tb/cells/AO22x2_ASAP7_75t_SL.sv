// Simulation model of the kit's AND-OR cell.
`timescale 1ns / 1ps

module AO22x2_ASAP7_75t_SL (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  // The second pin of each pair lags by 20 ps. In clock_mux these pins carry the select, which comes from flops or
  // ports, so a select that changes on a clock edge cuts that clock's pulse here as it would in silicon.
  wire a2_late;
  wire b2_late;

  assign #0.020 a2_late = A2;
  assign #0.020 b2_late = B2;

  assign Y = (A1 & a2_late) | (B1 & b2_late);

endmodule
