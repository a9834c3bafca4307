// Simulation model of the kit's AND gate.
module AND2x2_ASAP7_75t_SL (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A & B;

endmodule
