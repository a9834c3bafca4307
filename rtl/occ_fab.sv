// Test mux of clk_fab: the gate closes on whole clk_fab cycles before clk_shift is taken.
module occ_fab (
  input  logic clk,        // clk_fab
  input  logic clk_shift,
  input  logic test_mode,
  output logic clk_out
);

  // GATE
  logic mode_sync;
  logic gate_closed;
  logic clk_gated;

  cdc_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (test_mode),
    .q  (mode_sync)
  );

  clock_gate u_gate (
    .clk        (clk),
    .enable     (~mode_sync),
    .test_enable(1'b0),
    .clk_gated  (clk_gated)
  );

  // One cycle after mode_sync rises the latch has passed the low enable, so the gated clock stays low
  always_ff @(posedge clk) begin
    gate_closed <= mode_sync;
  end

  // MUX
  logic shift_select;

  // test_mode clears the select at once on the way back; mode_sync keeps it clear while the gate reopens
  assign shift_select = test_mode & mode_sync & gate_closed;

  clock_mux u_mux (
    .clk0   (clk_gated),
    .clk1   (clk_shift),
    .select (shift_select),
    .clk_out(clk_out)
  );

endmodule
