// Output stage: shortcut and DC terms, rounding, saturation and the east register.
module dpd_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        up,
  input  logic [63:0] sample,                // west register, {Q1, I1, Q0, I0}
  input  logic [63:0] side_data,             // macro 5 read data
  input  logic [5:0]  slot_read,             // one-hot row on side_data
  input  logic [83:0] sums,                  // slice registers 0 to 3
  input  logic        output_slot,
  input  logic        output_valid,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic [1:0]  clipped,               // chain clamped in this beat, high with m_axis_tvalid
  output logic        out_slot
);

  localparam int WIDTH = 33;                 // shortcut, DC and rounding in Q.28
  localparam int ROWS = 19;
  localparam int MID_ROWS = 4;

  // Sign-extension correction of the Booth and DC rows, plus the rounding half
  localparam longint CORRECTION = -2 * 64'h0000_0000_5555_0000 - (64'd1 << 28) + (64'd1 << 12);

  // SAMPLE AND SIDE COEFFICIENTS
  // Rows 2 to 4 of the sample's set arrive in frame cycles 3 to 5, while the
  // west register still holds the sample in cycle 3 only.
  logic [63:0] current;                      // {Q1, I1, Q0, I0}
  logic [63:0] dc_terms;                     // DC[3] to DC[0]
  logic [31:0] shortcut0;                    // S[0][1][1], S[0][1][0]
  logic [63:0] shortcut1;                    // S[1][1][1], S[1][1][0], S[1][0][1], S[1][0][0]

  always_ff @(posedge clk) begin
    if (slot_read[2]) begin
      current <= sample;
      dc_terms <= side_data;
    end
    if (slot_read[3]) begin
      shortcut0 <= side_data[63:32];
    end
    if (slot_read[4]) begin
      shortcut1 <= side_data;
    end
  end

  // SHORTCUT OPERANDS
  // Output o is formed from registered operands in the cycle after row 3
  // plus o is read, output 0 taking its coefficients straight from the
  // read data.
  logic [3:0]  operand_index;                // one-hot o of the operands loaded now
  logic [15:0] next_coefficient_i;
  logic [15:0] next_coefficient_q;
  logic [15:0] next_value_i;
  logic [15:0] next_value_q;
  logic [15:0] next_dc_term;
  logic [15:0] coefficient_i;
  logic [15:0] coefficient_q;
  logic [15:0] value_i;
  logic [15:0] value_q;
  logic [15:0] dc_term;

  assign operand_index = {slot_read[0], slot_read[5], slot_read[4], slot_read[3]};
  assign next_coefficient_i = ({16{operand_index[0]}} & side_data[15:0])
                            | ({16{operand_index[1]}} & shortcut0[15:0])
                            | ({16{operand_index[2]}} & shortcut1[15:0])
                            | ({16{operand_index[3]}} & shortcut1[47:32]);
  assign next_coefficient_q = ({16{operand_index[0]}} & side_data[31:16])
                            | ({16{operand_index[1]}} & shortcut0[31:16])
                            | ({16{operand_index[2]}} & shortcut1[31:16])
                            | ({16{operand_index[3]}} & shortcut1[63:48]);
  assign next_value_i = (operand_index[2] | operand_index[3]) ? current[47:32] : current[15:0];
  assign next_value_q = (operand_index[2] | operand_index[3]) ? current[63:48] : current[31:16];
  assign next_dc_term = ({16{operand_index[0]}} & dc_terms[15:0])
                      | ({16{operand_index[1]}} & dc_terms[31:16])
                      | ({16{operand_index[2]}} & dc_terms[47:32])
                      | ({16{operand_index[3]}} & dc_terms[63:48]);

  always_ff @(posedge clk) begin
    coefficient_i <= next_coefficient_i;
    coefficient_q <= next_coefficient_q;
    value_i <= next_value_i;
    value_q <= next_value_q;
    dc_term <= next_dc_term;
  end

  // BOOTH ROWS
  // The sample is the Booth multiplier, the coefficient the multiplicand.
  logic [ROWS*WIDTH-1:0] rows;
  logic [1:0]            negate_top;

  for (genvar m = 0; m < 2; m++) begin : product
    logic [16:0] multiplier;
    logic [16:0] multiplicand;
    logic [7:0]  negate;

    assign multiplier = (m == 0) ? {value_i, 1'b0} : {value_q, 1'b0};
    assign multiplicand = (m == 0) ? {coefficient_i[15], coefficient_i} : {coefficient_q[15], coefficient_q};

    for (genvar j = 0; j < 8; j++) begin : digit
      logic        one;
      logic        two;
      logic [16:0] picked;
      logic [16:0] partial;
      logic [WIDTH-1:0] row;

      assign one = multiplier[2*j+1] ^ multiplier[2*j];
      assign two = (multiplier[2*j+2] ^ multiplier[2*j+1]) & ~one;
      assign negate[j] = multiplier[2*j+2];
      assign picked = ({17{one}} & multiplicand) | ({17{two}} & {multiplicand[15:0], 1'b0});
      assign partial = picked ^ {17{negate[j]}};

      if (j == 0) begin : first_row
        assign row = WIDTH'({~partial[16], partial[15:0]});
      end else begin : next_row
        assign row = WIDTH'({~partial[16], partial[15:0], 1'b0, negate[j-1]}) << (2*j - 2);
      end
      assign rows[(8*m+j)*WIDTH +: WIDTH] = row;
    end

    assign negate_top[m] = negate[7];
  end

  assign rows[16*WIDTH +: WIDTH] = WIDTH'({~dc_term[15], dc_term[14:0]}) << 13;
  assign rows[17*WIDTH +: WIDTH] = WIDTH'(CORRECTION) | (WIDTH'(negate_top[0]) << 14);
  assign rows[18*WIDTH +: WIDTH] = WIDTH'(negate_top[1]) << 14;

  // SHORTCUT REDUCTION
  logic [MID_ROWS*WIDTH-1:0] reduced;
  logic [MID_ROWS*WIDTH-1:0] middle;
  logic [2*WIDTH-1:0]        pair;
  logic [WIDTH-1:0]          total;
  logic [19:0]               shortcut;       // (sc + DC << 13 + 4096) >>> 13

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

  assign shortcut = total[32:13];

  // SHORTCUT TERMS OF THE SAMPLE
  // Outputs 0 to 2 wait until the previous sample's final add has read the
  // terms, then all four move together with output 3.
  logic [59:0] staged;
  logic [79:0] terms;

  always_ff @(posedge clk) begin
    if (slot_read[5]) begin
      staged[19:0] <= shortcut;
    end
    if (slot_read[0]) begin
      staged[39:20] <= shortcut;
    end
    if (slot_read[1]) begin
      staged[59:40] <= shortcut;
    end
    if (slot_read[2]) begin
      terms <= {shortcut, staged};
    end
  end

  // ROUND AND SATURATE
  // The term is added while the output-layer sums travel from the slices, and
  // the clamp follows in the next cycle. The 20-bit clamp of the output
  // accumulator is left out: whenever it acts, the 16-bit clamp gives the
  // same word.
  logic [91:0] unclamped;
  logic [63:0] result;
  logic [3:0]  clamped;

  for (genvar o = 0; o < 4; o++) begin : output_word
    logic [22:0] sum;
    logic [22:0] word;
    logic        fits;

    dpd_adder #(
      .WIDTH (23)
    ) u_adder (
      .a   ({{3{terms[20*o+19]}}, terms[20*o +: 20]}),
      .b   ({sums[21*o+20], sums[21*o +: 21], 1'b0}),
      .sum (sum)
    );

    always_ff @(posedge clk) begin
      unclamped[23*o +: 23] <= sum;
    end

    assign word = unclamped[23*o +: 23];
    assign fits = (word[22:15] == 8'h00) | (word[22:15] == 8'hFF);
    assign result[16*o +: 16] = fits ? word[15:0] : {word[22], {15{~word[22]}}};
    assign clamped[o] = ~fits;
  end

  // EAST REGISTER
  logic beat;

  assign beat = output_valid & up;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tdata <= 64'd0;
      m_axis_tvalid <= 1'b0;
      clipped <= 2'b00;
      out_slot <= 1'b0;
    end else begin
      if (beat) begin
        m_axis_tdata <= result;
      end
      m_axis_tvalid <= beat;
      clipped <= {2{beat}} & {clamped[3] | clamped[2], clamped[1] | clamped[0]};
      out_slot <= output_slot;
    end
  end

endmodule
