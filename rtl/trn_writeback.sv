// Coefficient write port: software words and the export of a trained set, one macro word at a time.
module trn_writeback (
  input  logic        clk,
  input  logic        rst,

  // software word
  input  logic        command_write,
  input  logic [8:0]  command_address,    // {row, macro}
  input  logic [63:0] command_data,

  // set export
  input  logic        start,
  input  logic [3:0]  target_set,
  output logic        active,
  output logic        done,

  // weight reads
  output logic [2:0]  lane_select,
  output logic        read_ring,
  output logic [2:0]  aux_raddr,
  output logic [7:0]  ring_shift,
  input  logic [15:0] read_data,          // registered, one cycle after the read controls

  // coefficient memory
  output logic        coef_wen,
  output logic [2:0]  coef_wmacro,
  output logic [5:0]  coef_waddr,
  output logic [63:0] coef_wdata
);

  // Words go in slot order t = 0 to 35. Slots 0 to 29 are macro t mod 5 of
  // set row t / 5 and slots 30 to 35 are macro 5 of rows 0 to 5.
  //   t 0 to 23     W1 of neuron t mod 8, group t / 8, eight bytes from its ring
  //   t 25 to 28    W2 of output t - 25, one byte from each lane
  //   t 30 to 34    side row t - 30, four 16-bit fields
  //   t 24, 29, 35  zero

  // WORD COUNTERS
  logic [5:0] slot;
  logic [3:0] item;
  logic [2:0] macro;
  logic [2:0] row;
  logic [5:0] base_row;

  logic       w1_word;
  logic       w2_word;
  logic       side_word;
  logic [3:0] items;
  logic [3:0] last_item;

  assign w1_word = (slot < 6'd24);
  assign w2_word = (slot >= 6'd25) && (slot <= 6'd28);
  assign side_word = (slot >= 6'd30) && (slot <= 6'd34);

  always_comb begin
    if (w1_word || w2_word) begin
      items = 4'd8;
    end else if (side_word) begin
      items = 4'd4;
    end else begin
      items = 4'd0;
    end
  end

  // Reads take two cycles to reach coef_wdata, and the word stays there for
  // the cycle in which coef_wen is high.
  assign last_item = items + 4'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
      end else if (active && item == last_item && slot == 6'd35) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= 6'd0;
      item <= 4'd0;
      macro <= 3'd0;
      row <= 3'd0;
      base_row <= 6'({target_set, 1'b0} + {target_set, 2'b00});
    end else if (active) begin
      if (item == last_item) begin
        item <= 4'd0;
        slot <= slot + 6'd1;
        if (slot == 6'd29) begin
          macro <= 3'd5;
          row <= 3'd0;
        end else if (macro == 3'd5) begin
          row <= row + 3'd1;
        end else if (macro == 3'd4) begin
          macro <= 3'd0;
          row <= row + 3'd1;
        end else begin
          macro <= macro + 3'd1;
        end
      end else begin
        item <= item + 4'd1;
      end
    end
  end

  // READ CONTROLS
  logic       issue;
  logic       take;
  logic       take_field;
  logic       wide_field;

  assign issue = active && (item < items);

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_shift <= 8'd0;
      take <= 1'b0;
      take_field <= 1'b0;
    end else begin
      ring_shift <= 8'd0;
      if (issue && w1_word) begin
        ring_shift[slot[2:0]] <= 1'b1;
      end
      take <= issue;
      take_field <= take;
    end
  end

  always_ff @(posedge clk) begin
    read_ring <= w1_word;
    wide_field <= side_word;
    if (w1_word) begin
      lane_select <= slot[2:0];
      aux_raddr <= 3'd0;
    end else if (w2_word) begin
      lane_select <= item[2:0];
      aux_raddr <= 3'(slot - 6'd25);
    end else begin
      case (row)
        3'd0: begin
          lane_select <= {1'b0, item[1:0]};
          aux_raddr <= 3'd4;
        end
        3'd1: begin
          lane_select <= {1'b1, item[1:0]};
          aux_raddr <= 3'd4;
        end
        3'd2: begin
          lane_select <= {1'b0, item[1:0]};
          aux_raddr <= 3'd5;
        end
        3'd3: begin
          lane_select <= {2'b00, item[1]};
          aux_raddr <= {2'b11, item[0]};
        end
        default: begin
          lane_select <= {2'b01, item[1]};
          aux_raddr <= {2'b11, item[0]};
        end
      endcase
    end
  end

  // INT8 EXPORT
  logic [8:0] rounded;
  logic [7:0] weight_byte;
  logic       field_word;

  assign rounded = {read_data[15], read_data[15:8]} + {8'd0, read_data[7]};
  assign weight_byte = (rounded[8] != rounded[7]) ? {rounded[8], {7{~rounded[8]}}} : rounded[7:0];

  always_ff @(posedge clk) begin
    field_word <= wide_field;
  end

  // COEFFICIENT BUS
  logic [5:0] word_row;

  assign word_row = base_row + {3'd0, row};

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_wen <= 1'b0;
      coef_wmacro <= 3'd0;
      coef_waddr <= 6'd0;
    end else begin
      coef_wen <= 1'b0;
      if (command_write) begin
        coef_wen <= 1'b1;
        coef_wmacro <= command_address[2:0];
        coef_waddr <= command_address[8:3];
      end else if (active && item == last_item) begin
        coef_wen <= 1'b1;
        coef_wmacro <= macro;
        coef_waddr <= word_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_write) begin
      coef_wdata <= command_data;
    end else if (active && item == 4'd0) begin
      coef_wdata <= 64'd0;
    end else if (take_field && field_word) begin
      coef_wdata <= {read_data, coef_wdata[63:16]};
    end else if (take_field) begin
      coef_wdata <= {weight_byte, coef_wdata[63:8]};
    end
  end

endmodule
