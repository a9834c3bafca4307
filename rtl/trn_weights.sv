// Working-weight bank of one training lane: a 24-word ring for W1 and the lane's other weights.
module trn_weights #(
  parameter bit OUTPUT_LANE = 1'b0    // holds DC, S0 and S1 of output o = lane
) (
  input  logic        clk,
  input  logic        test_enable,    // scan shift clocks the ring

  // W1 ring
  input  logic        ring_shift,
  input  logic        ring_write,
  output logic [15:0] ring_head,
  output logic [15:0] ring_prior,

  // other weights
  input  logic        aux_write,
  input  logic [2:0]  aux_waddr,
  input  logic [2:0]  aux_raddr,
  output logic [15:0] aux_rdata,

  input  logic [15:0] wdata,

  // direct taps
  output logic [63:0] w2,             // {W2[3][h], W2[2][h], W2[1][h], W2[0][h]}
  output logic [15:0] b1,
  output logic [15:0] dc
);

  // While the ring shifts, W1[i] sits at position (i - j) mod 24 in walk cycle
  // j. An update issued in walk cycle i reads the old weight four cycles later
  // at position 20 and writes the new one six cycles later, into the flop
  // that position 18 shifts into.
  localparam int RING = 24;
  localparam int PRIOR_SLOT = 20;
  localparam int WRITE_SLOT = 17;

  // Other weights: 0 to 3 W2[o][h], 4 B1[h], 5 DC[o], 6 S[c][r][0], 7 S[c][r][1]
  localparam int AUX_WORDS = OUTPUT_LANE ? 8 : 5;

  // W1 RING
  // The ring has its own gated clock, which runs only while it shifts. Odd
  // positions hold the complement of their weight, so every flop loads the
  // inverted output of the next one and the ring needs no logic at all.
  logic        ring_clk;
  logic [15:0] ring [RING];

  clock_gate ring_gate (
    .clk        (clk),
    .enable     (ring_shift),
    .test_enable(test_enable),
    .clk_gated  (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int p = 0; p < RING; p++) begin
      if (p == WRITE_SLOT && ring_write) begin
        ring[p] <= (p % 2 == 1) ? ~wdata : wdata;
      end else begin
        ring[p] <= ~ring[(p + 1) % RING];
      end
    end
  end

  assign ring_head = ring[0];
  assign ring_prior = (PRIOR_SLOT % 2 == 1) ? ~ring[PRIOR_SLOT] : ring[PRIOR_SLOT];

  // OTHER WEIGHTS
  logic [15:0] aux [AUX_WORDS];

  always_ff @(posedge clk) begin
    for (int a = 0; a < AUX_WORDS; a++) begin
      if (aux_write && aux_waddr == 3'(a)) begin
        aux[a] <= wdata;
      end
    end
  end

  always_comb begin
    aux_rdata = aux[0];
    for (int a = 1; a < AUX_WORDS; a++) begin
      if (aux_raddr == 3'(a)) begin
        aux_rdata = aux[a];
      end
    end
  end

  assign w2 = {aux[3], aux[2], aux[1], aux[0]};
  assign b1 = aux[4];

  generate
    if (OUTPUT_LANE) begin : g_output
      assign dc = aux[5];
    end else begin : g_hidden
      assign dc = 16'd0;
    end
  endgenerate

endmodule
