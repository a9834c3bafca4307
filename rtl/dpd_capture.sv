// Capture of the output pair stream and the observation stream into the capture memory.
module dpd_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        up,

  // tx capture channel
  input  logic        cmd_valid,
  input  logic [7:0]  cmd_loop_delay,  // held until the capture is answered
  output logic        cmd_ready,
  output logic        cmd_done,

  // output stream
  input  logic        out_slot,
  input  logic [63:0] m_axis_tdata,    // held between beats
  input  logic        m_axis_tvalid,

  // observation stream
  input  logic [31:0] obs_tdata,
  input  logic        obs_tuser,
  input  logic        obs_tvalid,

  output logic        cap_running,
  output logic        cap_valid,

  // capture memory
  output logic        pair_wen,
  output logic [8:0]  pair_index,
  output logic [63:0] pair_wdata,
  output logic [1:0]  obs_wen,
  output logic [7:0]  obs_index,
  output logic [31:0] obs_wdata
);

  localparam logic [8:0] LAST_FRAME = 9'd511;

  // CAPTURE FRAMES
  // A capture frame starts at the output slot, so the frame count moves on at the end of the slot cycle and the
  // slot's pair sample is written one cycle later, while m_axis_tdata still holds it.
  logic       take;
  logic       armed;         // waiting for the first output slot
  logic       running;
  logic [8:0] frame;         // capture frame
  logic [9:0] obs_offset;    // frame minus loop delay, observation index when 0 to 255
  logic       last_frame;

  assign cmd_ready = up && !armed && !running;
  assign take = cmd_valid && cmd_ready;
  assign last_frame = running && (frame == LAST_FRAME);
  assign cmd_done = out_slot && last_frame;
  assign cap_running = armed || running;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      running <= 1'b0;
      cap_valid <= 1'b0;
    end else if (take) begin
      armed <= 1'b1;
      cap_valid <= 1'b0;
    end else if (out_slot && armed) begin
      armed <= 1'b0;
      running <= 1'b1;
    end else if (cmd_done) begin
      running <= 1'b0;
      cap_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= 9'd0;
      obs_offset <= 10'd0;
    end else if (take) begin
      frame <= 9'd0;
      obs_offset <= -{2'b00, cmd_loop_delay};
    end else if (out_slot && running) begin
      frame <= frame + 9'd1;
      obs_offset <= obs_offset + 10'd1;
    end
  end

  // PAIR WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_wen <= 1'b0;
    end else begin
      pair_wen <= out_slot && m_axis_tvalid && (armed || (running && !last_frame));
    end
  end

  assign pair_index = frame;
  assign pair_wdata = m_axis_tdata;

  // OBSERVATION INPUT REGISTER
  logic        obs_valid_q;
  logic        obs_chain_q;
  logic [31:0] obs_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      obs_valid_q <= 1'b0;
    end else begin
      obs_valid_q <= obs_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    obs_chain_q <= obs_tuser;
    obs_data_q <= obs_tdata;
  end

  // OBSERVATION WRITE
  logic obs_write;

  assign obs_write = obs_valid_q && running && (obs_offset[9:8] == 2'b00);
  assign obs_wen = {obs_write && obs_chain_q, obs_write && !obs_chain_q};
  assign obs_index = obs_offset[7:0];
  assign obs_wdata = obs_data_q;

endmodule
