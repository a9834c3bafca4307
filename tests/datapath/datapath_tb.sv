// Unit harness of dpd_datapath: replays a stimulus file and writes a cycle trace.
module datapath_tb #(
  parameter int CYCLES = 2000
);

  logic         clk = 1'b0;
  logic [79:0]  stimulus [CYCLES];           // {rst, up, set_next, tvalid} as nibbles, then tdata
  logic [383:0] image [64];
  logic         rst;
  logic         up;
  logic [3:0]   set_next;
  logic         tvalid;
  logic [63:0]  tdata;
  logic [383:0] coeff_rdata;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic [5:0]   coeff_raddr;
  logic         coeff_ren;
  logic         frame_start;
  logic         out_slot;
  logic         drop;
  int           trace;

  dpd_datapath dut (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
    .s_axis_tdata  (tdata),
    .s_axis_tvalid (tvalid),
    .up            (up),
    .set_next      (set_next),
    .coeff_rdata   (coeff_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .coeff_raddr   (coeff_raddr),
    .coeff_ren     (coeff_ren),
    .frame_start   (frame_start),
    .out_slot      (out_slot),
    .drop          (drop)
  );

  // COEFFICIENT MACROS
  always @(posedge clk) begin
    if (coeff_ren) begin
      coeff_rdata <= image[coeff_raddr];
    end
  end

  // REPLAY
  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("image.hex", image);
    trace = $fopen("trace.txt", "w");
    for (int t = 0; t < CYCLES; t++) begin
      rst = stimulus[t][76];
      up = stimulus[t][72];
      set_next = stimulus[t][71:68];
      tvalid = stimulus[t][64];
      tdata = stimulus[t][63:0];
      #1;
      $fwrite(trace, "%0d %0d %h %0d %0d %0d\n", t, m_axis_tvalid, m_axis_tdata, out_slot, frame_start, drop);
      #4 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end

endmodule
