// Set selection, up flag, drop and clip status of the clk_tx domain.
module tx_ctrl (
  input  logic       clk,
  input  logic       rst,

  // tx set channel
  input  logic       cmd_valid,
  input  logic [1:0] cmd_op,
  input  logic [3:0] cmd_set,
  output logic       cmd_ready,
  output logic       cmd_done,
  output logic [5:0] cmd_reply,   // {capture running, capture valid, set}

  // datapath and capture
  input  logic       frame_start,
  input  logic       drop,
  input  logic [1:0] clipped,     // per chain, with m_axis_tvalid
  input  logic       cap_running,
  input  logic       cap_valid,

  output logic       up,
  output logic [3:0] set_next,
  output logic       drop_flag,
  output logic [1:0] clip_flag
);

  localparam logic [1:0] OP_RESTORE    = 2'd0;
  localparam logic [1:0] OP_SWITCH     = 2'd1;
  localparam logic [1:0] OP_CLEAR      = 2'd3;  // query (2) only returns the reply

  // COMMANDS
  logic       take;
  logic [1:0] switching;  // frame starts still to pass before the switch is answered

  assign cmd_ready = up || (cmd_op == OP_RESTORE);
  assign take = cmd_valid && cmd_ready;

  // A switch is answered at the second frame start after set_next has changed. The first latches the new set,
  // and the frame it starts still reads the output-layer row of the old set in cycle 5, so the old set is free
  // for writing only from the second.
  assign cmd_done = (take && (cmd_op != OP_SWITCH)) || ((switching == 2'd1) && frame_start);
  assign cmd_reply = {cap_running, cap_valid, set_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      up <= 1'b0;
      set_next <= 4'd0;
      switching <= 2'd0;
    end else begin
      if (take && (cmd_op == OP_RESTORE)) begin
        up <= 1'b1;
      end
      if (take && ((cmd_op == OP_RESTORE) || (cmd_op == OP_SWITCH))) begin
        set_next <= cmd_set;
      end
      if (take && (cmd_op == OP_SWITCH)) begin
        switching <= 2'd2;
      end else if (frame_start && (switching != 2'd0)) begin
        switching <= switching - 2'd1;
      end
    end
  end

  // DROP AND CLIP STATUS
  // CLEAR carries its mask in the set field, {0, chain 1, chain 0, drop}. A
  // flag that is set in the cycle of its clear stays set.
  logic [2:0] clear;

  assign clear = {3{take && (cmd_op == OP_CLEAR)}} & cmd_set[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_flag <= 1'b0;
    end else if (drop) begin
      drop_flag <= 1'b1;
    end else if (clear[0]) begin
      drop_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_flag <= 2'b00;
    end else begin
      clip_flag <= clipped | (clip_flag & ~clear[2:1]);
    end
  end

endmodule
