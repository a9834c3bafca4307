// Feature front end: magnitude approximation and the four-tap delay line of each chain.
module dpd_features (
  input  logic         clk,
  input  logic         rst,
  input  logic [63:0]  sample,               // {Q1, I1, Q0, I0}
  input  logic         sample_valid,
  output logic [239:0] features              // feature i = 12c + 3k + j in bits 10i+9 to 10i
);

  localparam int TAPS = 4;

  logic valid_absolute;
  logic valid_estimate;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_absolute <= 1'b0;
      valid_estimate <= 1'b0;
    end else begin
      valid_absolute <= sample_valid;
      valid_estimate <= valid_absolute;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : chain
    logic [9:0]  feature_i;                  // I >>> 6
    logic [9:0]  feature_q;                  // Q >>> 6
    logic [9:0]  absolute_i;                 // 0 to 512
    logic [9:0]  absolute_q;
    logic [9:0]  larger;
    logic [9:0]  smaller;
    logic [10:0] estimate;
    logic [9:0]  larger_q;
    logic [10:0] estimate_q;
    logic [9:0]  magnitude;                  // 0 to 352
    logic [19:0] iq_tap [TAPS];
    logic [9:0]  magnitude_tap [TAPS];

    assign feature_i = sample[32*c+15 -: 10];
    assign feature_q = sample[32*c+31 -: 10];

    // ABSOLUTE VALUES
    always_ff @(posedge clk) begin
      absolute_i <= feature_i[9] ? -feature_i : feature_i;
      absolute_q <= feature_q[9] ? -feature_q : feature_q;
    end

    // MAXIMUM, MINIMUM AND ESTIMATE
    assign larger = (absolute_i > absolute_q) ? absolute_i : absolute_q;
    assign smaller = (absolute_i > absolute_q) ? absolute_q : absolute_i;
    assign estimate = {1'b0, larger} - {4'b0, larger[9:3]} + {2'b0, smaller[9:1]};

    always_ff @(posedge clk) begin
      larger_q <= larger;
      estimate_q <= estimate;
    end

    assign magnitude = ({1'b0, larger_q} > estimate_q) ? {1'b0, larger_q[9:1]} : estimate_q[10:1];

    // DELAY LINE
    // I and Q shift from the west register one cycle after the sample arrives
    // and the magnitude two cycles later. Both columns then hold the sample in
    // the five cycles in which its hidden layer reads them.
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int k = 0; k < TAPS; k++) begin
          iq_tap[k] <= '0;
          magnitude_tap[k] <= '0;
        end
      end else begin
        if (valid_absolute) begin
          iq_tap[0] <= {feature_q, feature_i};
          for (int k = 1; k < TAPS; k++) begin
            iq_tap[k] <= iq_tap[k-1];
          end
        end
        if (valid_estimate) begin
          magnitude_tap[0] <= magnitude;
          for (int k = 1; k < TAPS; k++) begin
            magnitude_tap[k] <= magnitude_tap[k-1];
          end
        end
      end
    end

    for (genvar k = 0; k < TAPS; k++) begin : tap
      assign features[10*(12*c+3*k) +: 30] = {magnitude_tap[k], iq_tap[k]};
    end
  end

endmodule
