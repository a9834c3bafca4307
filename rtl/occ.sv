// Clock controller of one PLL clock: functional clock, shift clock or a triggered burst of PLL pulses.
module occ (
  input  logic       clk,          // PLL clock
  input  logic       clk_shift,
  input  logic       test_mode,
  input  logic       test_se,
  input  logic       trigger,      // asynchronous to clk
  input  logic [1:0] pulses,       // pulses per trigger minus one, static outside shift
  output logic       clk_out
);

  // SYNCHRONIZERS
  logic mode_sync;
  logic shift_sync;
  logic trigger_sync;

  cdc_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .d  ({test_mode, test_se, trigger}),
    .q  ({mode_sync, shift_sync, trigger_sync})
  );

  // PULSE WINDOW
  logic       idle;
  logic       trigger_last;
  logic       window;
  logic [1:0] remaining;

  assign idle = ~mode_sync | shift_sync;

  // trigger_last is held high while idle, so a trigger that is already high at arming waits for its next rising edge
  always_ff @(posedge clk) begin
    if (idle) begin
      trigger_last <= 1'b1;
      window <= 1'b0;
      remaining <= 2'd0;
    end else begin
      trigger_last <= trigger_sync;
      if (window) begin
        window <= remaining != 2'd0;
        remaining <= remaining - 2'd1;
      end else if (trigger_sync && !trigger_last) begin
        window <= 1'b1;
        remaining <= pulses;
      end
    end
  end

  // GATE AND MUX
  logic enable;
  logic clk_gated;
  logic shift_select;

  assign enable = ~mode_sync | window;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(1'b0),
    .clk_gated  (clk_gated)
  );

  // Not synchronized, so the mux never waits for a stopped clock. The tester rules keep both inputs low when it switches.
  assign shift_select = test_mode & test_se;

  clock_mux u_mux (
    .clk0   (clk_gated),
    .clk1   (clk_shift),
    .select (shift_select),
    .clk_out(clk_out)
  );

endmodule
