// Latch-based clock gate on the kit's SLVT integrated clock gate cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,  // opens the gate regardless of enable
  output logic clk_gated
);

  // The cell is instantiated, not inferred, so that synthesis keeps the latch and the AND together
  ICGx2_ASAP7_75t_SL u_cell (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(clk_gated)
  );

endmodule
