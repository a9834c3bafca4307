// MAC array of COLUMNS/8 slices sharing the feature vector and the activation bank.
module dpd_mac_array #(
  parameter int COLUMNS = 40,
  parameter int OUTPUTS = 4                  // slices that take the activation bank
) (
  input  logic                       clk,
  input  logic                       test_mode,
  input  logic [COLUMNS*8-1:0]       weight_data,   // macros 0 to COLUMNS/8-1
  input  logic [239:0]               features,
  input  logic [79:0]                activations,
  input  logic [4*(COLUMNS/8)-1:0]   select,        // one-hot per slice
  output logic [21*(COLUMNS/8)-1:0]  sums
);

  localparam int SLICES = COLUMNS / 8;

  for (genvar k = 0; k < SLICES; k++) begin : slice
    dpd_mac_slice #(
      .HAS_ACTIVATION (k < OUTPUTS)
    ) u_slice (
      .clk         (clk),
      .test_mode   (test_mode),
      .weight_data (weight_data[64*k +: 64]),
      .features    (features),
      .activations (activations),
      .select      (select[4*k +: 4]),
      .sum         (sums[21*k +: 21])
    );
  end

endmodule
