// Frame schedule: coefficient read address, operand selects and the set of each sample.
module dpd_sequencer #(
  parameter int SLICES = 5,
  parameter int OUTPUTS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [2:0]            frame_cycle,   // ingress frame cycle
  input  logic                  sample_valid,
  input  logic [3:0]            set_next,
  output logic [5:0]            coeff_raddr,
  output logic                  coeff_ren,
  output logic [4*SLICES-1:0]   select,        // feature select per slice, with the read data
  output logic [5:0]            slot_read,     // one-hot row on the read data
  output logic [5:0]            slot_sums,     // one-hot row of the sums on the slice registers
  output logic                  output_slot,   // output-layer sums on the east sum register
  output logic                  output_valid   // and they belong to an accepted sample
);

  // Feature group of slice k in frame cycle r: 0 to 2, 3 for the activations, 4 for idle.
  function automatic int operand_of(int cycle, int slice);
    int slot;
    slot = SLICES * cycle + slice;
    if (cycle == 5) begin
      return (slice < OUTPUTS) ? 3 : 4;
    end
    return (slot < 24) ? slot / 8 : 4;
  endfunction

  // SET AND VALID OF EACH FRAME
  // Latched at frame start; the previous frame's values serve the output-layer row.
  logic [3:0] set_current;
  logic [3:0] set_previous;
  logic       valid_current;
  logic       valid_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_current <= 4'd0;
      set_previous <= 4'd0;
      valid_current <= 1'b0;
      valid_previous <= 1'b0;
    end else if (frame_cycle == 3'd0) begin
      set_current <= set_next;
      set_previous <= set_current;
      valid_current <= sample_valid;
      valid_previous <= valid_current;
    end
  end

  // READ ADDRESS
  // Row r of the sample's frame is read two cycles after ingress frame cycle r,
  // so the address of row r is formed in ingress cycle r + 1.
  logic [2:0] row_next;
  logic [3:0] set_read;
  logic [5:0] slot_address;
  logic       valid_address;

  assign row_next = (frame_cycle == 3'd0) ? 3'd5 : frame_cycle - 3'd1;
  assign set_read = (frame_cycle == 3'd0) ? set_previous : set_current;

  always_ff @(posedge clk) begin
    if (rst) begin
      coeff_raddr <= 6'd0;
      coeff_ren <= 1'b0;
      slot_address <= 6'd0;
      valid_address <= 1'b0;
    end else begin
      coeff_raddr <= 6'(6 * set_read) + 6'(row_next);
      coeff_ren <= 1'b1;
      slot_address <= 6'd1 << row_next;
      valid_address <= (frame_cycle == 3'd0) & valid_previous;
    end
  end

  // OPERAND SELECTS
  for (genvar k = 0; k < SLICES; k++) begin : slice
    logic [3:0] chosen;

    always_comb begin
      chosen = 4'd0;
      for (int r = 0; r < 6; r++) begin
        if (slot_address[r] && operand_of(r, k) < 4) begin
          chosen[operand_of(r, k)] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      select[4*k +: 4] <= chosen;
    end
  end

  // SLOT PIPELINE
  logic [5:0] slot_multiply;
  logic [5:0] slot_tree;
  logic       valid_read;
  logic       valid_multiply;
  logic       valid_tree;
  logic       valid_sums;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_read <= 6'd0;
      slot_multiply <= 6'd0;
      slot_tree <= 6'd0;
      slot_sums <= 6'd0;
      output_slot <= 1'b0;
      valid_read <= 1'b0;
      valid_multiply <= 1'b0;
      valid_tree <= 1'b0;
      valid_sums <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      slot_read <= slot_address;
      slot_multiply <= slot_read;
      slot_tree <= slot_multiply;
      slot_sums <= slot_tree;
      output_slot <= slot_sums[5];
      valid_read <= valid_address;
      valid_multiply <= valid_read;
      valid_tree <= valid_multiply;
      valid_sums <= valid_tree;
      output_valid <= valid_sums;
    end
  end

endmodule
