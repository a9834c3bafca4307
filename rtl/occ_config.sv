// Pulse counts of the two clock controllers, a four-bit shift segment on clk_shift.
module occ_config (
  input  logic       clk,          // clk_shift
  input  logic       test_se,      // the top's scan enable: test_se qualified by test_mode
  input  logic       scan_in,
  output logic       scan_out,
  output logic [1:0] tx_pulses,    // pulses per trigger minus one
  output logic [1:0] trn_pulses
);

  // SEGMENT
  // No reset, because clk_shift may be stopped in func. The counts are stored exclusive-ORed with 01, so a flush of
  // zeros gives the default of two pulses per trigger.
  localparam logic [1:0] DEFAULT_PULSES = 2'd1;

  logic [3:0] segment;

  always_ff @(posedge clk) begin
    if (test_se) begin
      segment <= {scan_in, segment[3:1]};
    end
  end

  assign scan_out = segment[0];

  // COUNTS
  assign tx_pulses = segment[3:2] ^ DEFAULT_PULSES;
  assign trn_pulses = segment[1:0] ^ DEFAULT_PULSES;

endmodule
