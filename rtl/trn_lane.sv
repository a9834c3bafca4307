// One training lane: a 16 x 16 multiply-accumulate for hidden neuron h, its weight bank and its update stages.
module trn_lane #(
  parameter bit OUTPUT_LANE = 1'b0    // also computes output o = lane and holds its DC and shortcut
) (
  input  logic        clk,
  input  logic        scan_enable,

  // issue stage
  input  logic [2:0]  a_select,
  input  logic [15:0] b_operand,
  input  logic [15:0] gather_w2,      // W2[o][h] of the neuron under the output step

  // accumulate and result stages, each given a cycle early
  input  logic [1:0]  acc_mode_early,
  input  logic [2:0]  load_early,     // {delta, error, activation}
  input  logic [4:0]  shift_early,

  // result stage
  input  logic        prior_from_ring,
  input  logic [15:0] target,

  // write stage
  input  logic        ring_write,
  input  logic        aux_write,
  input  logic [2:0]  aux_waddr,
  input  logic        write_command,
  input  logic [15:0] command_value,

  // weight bank
  input  logic        ring_shift,
  input  logic [2:0]  aux_raddr,
  input  logic        read_ring,
  output logic [15:0] read_value,
  output logic [63:0] w2,

  output logic [9:0]  activation,
  output logic [15:0] error
);

  localparam logic [2:0] A_RING = 3'd0;
  localparam logic [2:0] A_GATHER = 3'd1;
  localparam logic [2:0] A_AUX = 3'd2;
  localparam logic [2:0] A_DELTA = 3'd3;
  localparam logic [2:0] A_ACTIVATION = 3'd4;

  localparam logic [1:0] ACC_ADD = 2'd0;
  localparam logic [1:0] ACC_BIAS = 2'd1;
  localparam logic [1:0] ACC_DC = 2'd2;

  // WEIGHT BANK
  logic [15:0] ring_head;
  logic [15:0] ring_prior;
  logic [15:0] aux_rdata;
  logic [15:0] b1;
  logic [15:0] dc;
  logic [15:0] wdata;

  trn_weights #(
    .OUTPUT_LANE(OUTPUT_LANE)
  ) weights (
    .clk        (clk),
    .test_enable(scan_enable),
    .ring_shift (ring_shift),
    .ring_write(ring_write),
    .ring_head (ring_head),
    .ring_prior(ring_prior),
    .aux_write (aux_write),
    .aux_waddr (aux_waddr),
    .aux_raddr (aux_raddr),
    .aux_rdata (aux_rdata),
    .wdata     (wdata),
    .w2        (w2),
    .b1        (b1),
    .dc        (dc)
  );

  assign read_value = read_ring ? ring_head : aux_rdata;

  // OPERANDS
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic        deriv;
  logic [15:0] delta;

  always_ff @(posedge clk) begin
    case (a_select)
      A_RING:       operand_a <= ring_head;
      A_GATHER:     operand_a <= gather_w2;
      A_AUX:        operand_a <= aux_rdata;
      A_DELTA:      operand_a <= delta;
      A_ACTIVATION: operand_a <= {activation, 6'd0};
      default:      operand_a <= error;       // select 5
    endcase
    operand_b <= b_operand;
  end

  // PARTIAL PRODUCTS
  logic [34:0] product_sum;
  logic [34:0] product_carry;
  logic [34:0] sum_q;
  logic [34:0] carry_q;

  trn_multiplier booth (
    .multiplicand(operand_a),
    .multiplier  (operand_b),
    .sum         (product_sum),
    .carry       (product_carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= product_sum;
    carry_q <= product_carry;
  end

  // LOCAL CONTROLS
  logic        keep_sum;
  logic        start_bias;
  logic        start_dc;
  logic        load_activation;
  logic        load_error;
  logic        load_delta;
  logic [4:0]  update_shift;

  always_ff @(posedge clk) begin
    keep_sum <= (acc_mode_early == ACC_ADD);
    start_bias <= (acc_mode_early == ACC_BIAS);
    start_dc <= (acc_mode_early == ACC_DC);
    {load_delta, load_error, load_activation} <= load_early;
    update_shift <= shift_early;
  end

  // ACCUMULATE
  // The sum is held as two halves, with the carry out of bit 17 kept over to
  // the next cycle, so that each half takes an 18-bit add. The next stage
  // resolves it.
  logic [34:0] partial;
  logic        partial_carry;
  logic [34:0] base;
  logic [34:0] merged_sum;
  logic [34:0] merged_carry;
  logic [18:0] low_total;
  logic [16:0] high_total;

  // A product that stands alone selects none of the three.
  assign base = ({35{keep_sum}} & partial)
              | ({35{start_bias}} & 35'($signed({b1, 8'd0})))
              | ({35{start_dc}} & 35'($signed({dc, 13'h1000})));

  assign merged_sum = base ^ sum_q ^ carry_q;
  assign merged_carry = ((base & sum_q) | (base & carry_q) | (sum_q & carry_q)) << 1;
  assign low_total = {1'b0, merged_sum[17:0]} + {1'b0, merged_carry[17:0]};
  assign high_total = merged_sum[34:18] + merged_carry[34:18] + {16'd0, keep_sum & partial_carry};

  always_ff @(posedge clk) begin
    partial <= {high_total, low_total[17:0]};
    partial_carry <= low_total[18];
  end

  // RESOLVE
  logic [34:0] acc;

  always_ff @(posedge clk) begin
    acc <= {partial[34:18] + {16'd0, partial_carry}, partial[17:0]};
  end

  // RESULTS
  logic [21:0] scaled;
  logic        fits10;
  logic        fits16;
  logic [15:0] scaled16;

  assign scaled = acc[34:13];
  assign fits10 = (scaled[21:9] == {13{scaled[9]}});
  assign fits16 = (scaled[21:15] == {7{scaled[15]}});
  assign scaled16 = fits16 ? scaled[15:0] : {scaled[21], {15{~scaled[21]}}};

  always_ff @(posedge clk) begin
    if (load_activation) begin
      activation <= fits10 ? scaled[9:0] : {scaled[21], {9{~scaled[21]}}};
      deriv <= fits10;
    end
    if (load_delta) begin
      delta <= deriv ? scaled16 : 16'd0;
    end
  end

  // The three candidate differences are formed in parallel with the
  // saturation test on the accumulator, which keeps the error in one cycle.
  generate
    if (OUTPUT_LANE) begin : g_error
      logic [16:0] target_wide;
      logic [16:0] difference_in;
      logic [16:0] difference_high;
      logic [16:0] difference_low;
      logic [16:0] difference;

      assign target_wide = {target[15], target};
      assign difference_in = target_wide - {scaled[15], scaled[15:0]};
      assign difference_high = target_wide - 17'd32767;
      assign difference_low = target_wide + 17'd32768;

      always_comb begin
        if (fits16) begin
          difference = difference_in;
        end else if (scaled[21]) begin
          difference = difference_low;
        end else begin
          difference = difference_high;
        end
      end

      always_ff @(posedge clk) begin
        if (load_error) begin
          error <= (difference[16] == difference[15]) ? difference[15:0] : {difference[16], {15{~difference[16]}}};
        end
      end
    end else begin : g_no_error
      assign error = 16'd0;
    end
  endgenerate

  // UPDATE SHIFT
  // The step is clamped to 18 bits. Any larger step saturates the weight in
  // the same direction, so the clamp changes no result.
  logic [31:0] shifted;
  logic [17:0] step;

  assign shifted = $signed(acc[31:0]) >>> update_shift;

  always_ff @(posedge clk) begin
    if (shifted[31:17] == {15{shifted[17]}}) begin
      step <= shifted[17:0];
    end else begin
      step <= {shifted[31], {17{~shifted[31]}}};
    end
  end

  // OLD WEIGHT
  logic [15:0] old_weight;

  always_ff @(posedge clk) begin
    old_weight <= prior_from_ring ? ring_prior : aux_rdata;
  end

  // SUM
  // The rounding of rnd(v, s) is folded into one add: with the step taken as
  // v >>> (s - 1), w + rnd(v, s) = (2 w + 1 + step) >>> 1.
  logic [18:0] rounded;
  logic [17:0] updated;

  assign rounded = {step[17], step} + {{2{old_weight[15]}}, old_weight, 1'b1};

  always_ff @(posedge clk) begin
    updated <= rounded[18:1];
  end

  // WRITE
  always_comb begin
    if (write_command) begin
      wdata = command_value;
    end else if (updated[17:15] == {3{updated[15]}}) begin
      wdata = updated[15:0];
    end else begin
      wdata = {updated[17], {15{~updated[17]}}};
    end
  end

endmodule
