// West stream register and the frame counter locked to s_axis_tvalid.
module dpd_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        up,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic [63:0] sample,                // held until the next accepted sample
  output logic        sample_valid,          // first cycle of sample, frame cycle 0
  output logic [2:0]  frame_cycle,
  output logic        frame_start,
  output logic        drop
);

  logic [1:0] idle_frames;                   // locked phases passed without a sample, up to 2
  logic       in_phase;
  logic       accept;

  // FRAMING
  // A sample is taken in frame cycle 5, or in any cycle once two frames have
  // passed without one, which sets the new phase.
  assign in_phase = (frame_cycle == 3'd5);
  assign accept = s_axis_tvalid & up & (in_phase | idle_frames[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cycle <= 3'd0;
      idle_frames <= 2'd2;
      sample_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      if (accept || in_phase) begin
        frame_cycle <= 3'd0;
      end else begin
        frame_cycle <= frame_cycle + 3'd1;
      end

      if (accept) begin
        idle_frames <= 2'd0;
      end else if (in_phase && !idle_frames[1]) begin
        idle_frames <= idle_frames + 2'd1;
      end

      sample_valid <= accept;
      drop <= s_axis_tvalid & up & ~accept;
    end
  end

  // WEST REGISTER
  always_ff @(posedge clk) begin
    if (accept) begin
      sample <= s_axis_tdata;
    end
  end

  assign frame_start = (frame_cycle == 3'd0);

endmodule
