// Carry-save reduction of ROWS_IN addends to ROWS_OUT rows, modulo 2^WIDTH.
module dpd_csa_tree #(
  parameter int ROWS_IN = 8,
  parameter int ROWS_OUT = 2,
  parameter int WIDTH = 21
) (
  input  logic [ROWS_IN*WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT*WIDTH-1:0] rows_out
);

  // Each level groups the rows in threes and leaves the remainder untouched.
  function automatic int rows_after(int start, int levels);
    int count;
    count = start;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(int start, int target);
    int count;
    int levels;
    count = start;
    levels = 0;
    while (count > target) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS_IN, ROWS_OUT);

  logic [ROWS_IN-1:0][WIDTH-1:0] row_first;

  assign row_first = rows_in;

  // FULL-ADDER LEVELS
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int COUNT = rows_after(ROWS_IN, l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(ROWS_IN, l + 1);

    logic [ROWS_IN-1:0][WIDTH-1:0] row;
    logic [ROWS_IN-1:0][WIDTH-1:0] result;

    if (l == 0) begin : from_input
      assign row = row_first;
    end else begin : from_level
      assign row = level[l-1].result;
    end

    for (genvar r = 0; r < ROWS_IN; r++) begin : row_next
      if (r < 2 * GROUPS && r % 2 == 0) begin : sum_row
        assign result[r] = row[3*(r/2)] ^ row[3*(r/2)+1] ^ row[3*(r/2)+2];
      end else if (r < 2 * GROUPS) begin : carry_row
        logic [WIDTH-2:0] addend0;
        logic [WIDTH-2:0] addend1;
        logic [WIDTH-2:0] addend2;
        assign addend0 = row[3*(r/2)][WIDTH-2:0];
        assign addend1 = row[3*(r/2)+1][WIDTH-2:0];
        assign addend2 = row[3*(r/2)+2][WIDTH-2:0];
        assign result[r] = {(addend0 & addend1) | (addend0 & addend2) | (addend1 & addend2), 1'b0};
      end else if (r < NEXT) begin : pass_row
        assign result[r] = row[r + GROUPS];
      end else begin : empty_row
        assign result[r] = '0;
      end
    end
  end

  if (LEVELS == 0) begin : no_level
    assign rows_out = row_first[ROWS_OUT-1:0];
  end else begin : last_level
    for (genvar r = 0; r < ROWS_OUT; r++) begin : last
      assign rows_out[r*WIDTH +: WIDTH] = level[LEVELS-1].result[r];
    end
  end

endmodule
