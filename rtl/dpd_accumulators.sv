// Hidden-layer accumulators with saturation, and the clipped-linear activation bank.
module dpd_accumulators #(
  parameter int SLICES = 5
) (
  input  logic                  clk,
  input  logic [21*SLICES-1:0]  sums,          // slice registers
  input  logic [5:0]            next_slot,     // one-hot row of the sums on the slice registers
  input  logic [63:0]           bias_data,     // macro 5 read data
  input  logic [1:0]            bias_load,     // side row 0 or 1 is on bias_data
  output logic [79:0]           activations
);

  localparam int NEURONS = 8;

  // Slot t = 8g + h runs on slice t mod 5 in frame cycle t / 5.
  function automatic int job_cycle(int neuron, int group);
    return (8 * group + neuron) / SLICES;
  endfunction

  function automatic int job_slice(int neuron, int group);
    return (8 * group + neuron) % SLICES;
  endfunction

  // EAST SUM REGISTER
  // The slices span the array, so the sums get a cycle of their own to reach
  // the accumulators.
  logic [21*SLICES-1:0] arrived;

  always_ff @(posedge clk) begin
    arrived <= sums;
  end

  // HIDDEN BIASES
  logic [63:0] bias_low;                       // B1[0] to B1[3]
  logic [63:0] bias_high;                      // B1[4] to B1[7]

  always_ff @(posedge clk) begin
    if (bias_load[0]) begin
      bias_low <= bias_data;
    end
    if (bias_load[1]) begin
      bias_high <= bias_data;
    end
  end

  // ACCUMULATE AND ACTIVATE
  logic activate;

  always_ff @(posedge clk) begin
    activate <= next_slot[5];
  end

  for (genvar h = 0; h < NEURONS; h++) begin : neuron
    localparam int CYCLE0 = job_cycle(h, 0);
    localparam int CYCLE1 = job_cycle(h, 1);
    localparam int CYCLE2 = job_cycle(h, 2);
    localparam int SLICE0 = job_slice(h, 0);
    localparam int SLICE1 = job_slice(h, 1);
    localparam int SLICE2 = job_slice(h, 2);

    logic [15:0] bias;
    logic [2:0]  job;                          // one-hot: group 0, 1, 2 on sums
    logic        take;
    logic [20:0] partial;
    logic [21:0] total;
    logic [19:0] clamped;
    logic [19:0] accumulator;
    logic        in_range;
    logic [9:0]  activation;

    if (h < 4) begin : low
      assign bias = bias_low[16*h +: 16];
    end else begin : high
      assign bias = bias_high[16*(h-4) +: 16];
    end

    always_ff @(posedge clk) begin
      job <= {next_slot[CYCLE2], next_slot[CYCLE1], next_slot[CYCLE0]};
    end

    assign take = |job;
    assign partial = ({21{job[0]}} & arrived[21*SLICE0 +: 21])
                   | ({21{job[1]}} & arrived[21*SLICE1 +: 21])
                   | ({21{job[2]}} & arrived[21*SLICE2 +: 21]);

    dpd_adder #(
      .WIDTH (22)
    ) u_adder (
      .a   ({{2{accumulator[19]}}, accumulator}),
      .b   ({partial[20], partial}),
      .sum (total)
    );

    logic fits;

    assign fits = (total[21:19] == 3'b000) | (total[21:19] == 3'b111);
    assign clamped = fits ? total[19:0] : {total[21], {19{~total[21]}}};

    // The bias is loaded with the bank of the previous sample, which frees the
    // accumulator three cycles before the first partial sum and keeps the
    // bias select out of the add.
    always_ff @(posedge clk) begin
      if (activate) begin
        accumulator <= {{4{bias[15]}}, bias};
      end else if (take) begin
        accumulator <= clamped;
      end
    end

    // The bank loads once per frame, in the cycle after the last hidden partial sum.
    assign in_range = (accumulator[19:14] == 6'b000000) | (accumulator[19:14] == 6'b111111);
    assign activation = in_range ? accumulator[14:5] : {accumulator[19], {9{~accumulator[19]}}};

    always_ff @(posedge clk) begin
      if (activate) begin
        activations[10*h +: 10] <= activation;
      end
    end
  end

endmodule
