// Eight INT8 by 10-bit products and their exact 21-bit sum, behind the operand registers.
module dpd_mac_slice #(
  parameter bit HAS_ACTIVATION = 1'b1,
  parameter int MID_ROWS = 6                 // carry-save rows kept between the stages
) (
  input  logic         clk,
  input  logic         test_mode,
  input  logic [63:0]  weight_data,          // coefficient macro read data
  input  logic [239:0] features,
  input  logic [79:0]  activations,
  input  logic [3:0]   select,               // one-hot: group 0, 1, 2, activations; none for an idle slot
  output logic [20:0]  sum
);

  localparam int LANES = 8;
  localparam int WIDTH = 21;
  localparam int ROWS = 4 * LANES + LANES;   // Booth rows, then correction and negate rows

  // Sign-extension correction of the 32 Booth rows, modulo 2^21
  localparam int CORRECTION = -LANES * ((1 << 10) + (1 << 12) + (1 << 14) + (1 << 16));

  // WEIGHT OPERANDS
  // The weights are registered as radix-4 Booth digits (one, two, negate),
  // which takes the recoding out of the multiply stage. In scan capture the
  // digits keep their scan-loaded value because the macro contents are
  // unknown after shift.
  logic [95:0] recoded;
  logic [95:0] digits;

  for (genvar b = 0; b < LANES; b++) begin : recode
    logic [8:0] weight;

    assign weight = {weight_data[8*b +: 8], 1'b0};

    for (genvar j = 0; j < 4; j++) begin : digit
      logic one;

      assign one = weight[2*j+1] ^ weight[2*j];
      assign recoded[12*b+3*j] = one;
      assign recoded[12*b+3*j+1] = (weight[2*j+2] ^ weight[2*j+1]) & ~one;
      assign recoded[12*b+3*j+2] = weight[2*j+2];
    end
  end

  always_ff @(posedge clk) begin
    if (!test_mode) begin
      digits <= recoded;
    end
  end

  // FEATURE OPERANDS
  logic        use_activation;
  logic [79:0] chosen;
  logic [79:0] operand;

  assign use_activation = HAS_ACTIVATION & select[3];
  assign chosen = ({80{select[0]}} & features[79:0])
                | ({80{select[1]}} & features[159:80])
                | ({80{select[2]}} & features[239:160])
                | ({80{use_activation}} & activations);

  always_ff @(posedge clk) begin
    operand <= chosen;
  end

  // BOOTH PARTIAL PRODUCTS
  logic [ROWS*WIDTH-1:0] rows;
  logic [LANES-1:0]      negate_top;

  for (genvar b = 0; b < LANES; b++) begin : lane
    logic [10:0] multiplicand;
    logic [3:0]  negate;

    assign multiplicand = {operand[10*b+9], operand[10*b +: 10]};

    for (genvar j = 0; j < 4; j++) begin : digit
      logic        one;
      logic        two;
      logic [10:0] picked;
      logic [10:0] partial;
      logic [WIDTH-1:0] row;

      assign one = digits[12*b+3*j];
      assign two = digits[12*b+3*j+1];
      assign negate[j] = digits[12*b+3*j+2];
      assign picked = ({11{one}} & multiplicand) | ({11{two}} & {multiplicand[9:0], 1'b0});
      assign partial = picked ^ {11{negate[j]}};

      // Row j carries the negate bit of row j - 1 in its free low positions.
      if (j == 0) begin : first_row
        assign row = WIDTH'({~partial[10], partial[9:0]});
      end else begin : next_row
        assign row = WIDTH'({~partial[10], partial[9:0], 1'b0, negate[j-1]}) << (2*j - 2);
      end
      assign rows[(4*b+j)*WIDTH +: WIDTH] = row;
    end

    assign negate_top[b] = negate[3];
  end

  assign rows[32*WIDTH +: WIDTH] = WIDTH'(CORRECTION) | (WIDTH'(negate_top[0]) << 6);
  for (genvar b = 1; b < LANES; b++) begin : negate_row
    assign rows[(32+b)*WIDTH +: WIDTH] = WIDTH'(negate_top[b]) << 6;
  end

  // FIRST REDUCTION
  logic [MID_ROWS*WIDTH-1:0] reduced;
  logic [MID_ROWS*WIDTH-1:0] middle;

  dpd_csa_tree #(
    .ROWS_IN  (ROWS),
    .ROWS_OUT (MID_ROWS),
    .WIDTH    (WIDTH)
  ) u_first (
    .rows_in  (rows),
    .rows_out (reduced)
  );

  always_ff @(posedge clk) begin
    middle <= reduced;
  end

  // FINAL REDUCTION AND ADD
  logic [2*WIDTH-1:0] pair;
  logic [WIDTH-1:0]   total;

  dpd_csa_tree #(
    .ROWS_IN  (MID_ROWS),
    .ROWS_OUT (2),
    .WIDTH    (WIDTH)
  ) u_final (
    .rows_in  (middle),
    .rows_out (pair)
  );

  dpd_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a   (pair[WIDTH-1:0]),
    .b   (pair[2*WIDTH-1:WIDTH]),
    .sum (total)
  );

  always_ff @(posedge clk) begin
    sum <= total;
  end

endmodule
