// Training features: the datapath's feature function on observation samples and a four-tap history.
module trn_features (
  input  logic        clk,

  input  logic        load,            // take a new observation pair
  input  logic [63:0] observation,     // {chain 1 {Q, I}, chain 0 {Q, I}}
  input  logic        shift,           // push the newest features into tap 0

  input  logic [4:0]  index,           // feature i = 12 c + 3 k + j
  output logic [9:0]  feature,
  output logic [63:0] current          // observation pair of the sample under training
);

  // NEWEST OBSERVATION
  logic [63:0] newest;

  always_ff @(posedge clk) begin
    if (load) begin
      newest <= observation;
    end
  end

  // FEATURES, FIRST STAGE
  logic [9:0] in_phase [2];
  logic [9:0] quadrature [2];
  logic [9:0] in_phase_size [2];
  logic [9:0] quadrature_size [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [9:0] i_value;
      logic [9:0] q_value;

      i_value = newest[32 * c + 15 -: 10];
      q_value = newest[32 * c + 31 -: 10];
      in_phase[c] <= i_value;
      quadrature[c] <= q_value;
      in_phase_size[c] <= i_value[9] ? -i_value : i_value;
      quadrature_size[c] <= q_value[9] ? -q_value : q_value;
    end
  end

  // FEATURES, SECOND STAGE
  logic [9:0] in_phase_2 [2];
  logic [9:0] quadrature_2 [2];
  logic [9:0] larger [2];
  logic [9:0] smaller [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      in_phase_2[c] <= in_phase[c];
      quadrature_2[c] <= quadrature[c];
      if (in_phase_size[c] > quadrature_size[c]) begin
        larger[c] <= in_phase_size[c];
        smaller[c] <= quadrature_size[c];
      end else begin
        larger[c] <= quadrature_size[c];
        smaller[c] <= in_phase_size[c];
      end
    end
  end

  // FEATURES, THIRD STAGE
  logic [9:0] next [2][3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [9:0] estimate;

      estimate = larger[c] - (larger[c] >> 3) + (smaller[c] >> 1);
      next[c][0] <= in_phase_2[c];
      next[c][1] <= quadrature_2[c];
      next[c][2] <= {1'b0, ((estimate > larger[c]) ? estimate[9:1] : larger[c][9:1])};
    end
  end

  // HISTORY
  logic [9:0] taps [24];

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int c = 0; c < 2; c++) begin
        for (int j = 0; j < 3; j++) begin
          taps[12 * c + j] <= next[c][j];
          for (int k = 1; k < 4; k++) begin
            taps[12 * c + 3 * k + j] <= taps[12 * c + 3 * (k - 1) + j];
          end
        end
      end
      current <= newest;
    end
  end

  assign feature = taps[index];

endmodule
