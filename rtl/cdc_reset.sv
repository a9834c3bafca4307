// Reset synchronizer that asserts and releases the domain reset on a clock edge.
module cdc_reset (
  input  logic clk,        // domain clock
  input  logic rst_n,      // asynchronous, active low
  input  logic test_mode,
  output logic rst         // synchronous, active high
);

  logic stage1;
  logic stage2;

  // The raw reset reaches only the first flop, so both edges of rst are timed from clk
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // Forced inactive in test mode, so that scan controls every flop of the domain
  assign rst = stage2 & ~test_mode;

endmodule
