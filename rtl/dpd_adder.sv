// Kogge-Stone adder, sum modulo 2^WIDTH.
module dpd_adder #(
  parameter int WIDTH = 21
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_bit[0] = a & b;
  assign propagate_bit[0] = half_sum;

  // PREFIX NETWORK
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int SPAN = 1 << l;
    for (genvar i = 0; i < WIDTH; i++) begin : bit_position
      if (i < SPAN) begin : pass
        assign generate_bit[l+1][i] = generate_bit[l][i];
        assign propagate_bit[l+1][i] = propagate_bit[l][i];
      end else begin : merge
        assign generate_bit[l+1][i] = generate_bit[l][i] | (propagate_bit[l][i] & generate_bit[l][i-SPAN]);
        assign propagate_bit[l+1][i] = propagate_bit[l][i] & propagate_bit[l][i-SPAN];
      end
    end
  end

  // SUM
  assign sum[0] = half_sum[0];
  if (WIDTH > 1) begin : upper
    assign sum[WIDTH-1:1] = half_sum[WIDTH-1:1] ^ generate_bit[LEVELS][WIDTH-2:0];
  end

endmodule
