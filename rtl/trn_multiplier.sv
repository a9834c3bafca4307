// Radix-4 Booth partial products of a signed 16 x 16 multiply, reduced to a sum row and a carry row.
module trn_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [34:0] sum,      // sum + carry = product, modulo 2^35
  output logic [34:0] carry
);

  // Each row keeps 17 bits with its sign bit inverted. The constant row takes
  // back 2^16 for every row, which stands in for the sign extension.
  localparam logic [34:0] SIGN_CONSTANT = 35'h7_AAAB_0000;

  // BOOTH ROWS
  logic [34:0] rows [9];
  logic [16:0] extended;
  logic [17:0] window;

  assign extended = {multiplicand[15], multiplicand};
  assign window = {multiplier[15], multiplier, 1'b0};

  always_comb begin
    logic [16:0] magnitude;
    logic [16:0] selected;
    logic        one;
    logic        two;
    logic        negative;

    rows[8] = SIGN_CONSTANT;
    for (int j = 0; j < 8; j++) begin
      one = window[2 * j + 1] ^ window[2 * j];
      two = (window[2 * j + 2] & ~window[2 * j + 1] & ~window[2 * j])
          | (~window[2 * j + 2] & window[2 * j + 1] & window[2 * j]);
      negative = window[2 * j + 2];
      magnitude = one ? extended : (two ? {extended[15:0], 1'b0} : 17'd0);
      selected = negative ? ~magnitude : magnitude;
      rows[j] = 35'({~selected[16], selected[15:0]}) << (2 * j);
      rows[8][2 * j] = negative;
    end
  end

  // CARRY-SAVE TREE
  logic [34:0] level1 [6];
  logic [34:0] level2 [4];
  logic [34:0] level3 [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      level1[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2])
                         | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
    end

    for (int g = 0; g < 2; g++) begin
      level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = ((level1[3 * g] & level1[3 * g + 1]) | (level1[3 * g] & level1[3 * g + 2])
                         | (level1[3 * g + 1] & level1[3 * g + 2])) << 1;
    end

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];

    sum = level3[0] ^ level3[1] ^ level3[2];
    carry = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  end

endmodule
