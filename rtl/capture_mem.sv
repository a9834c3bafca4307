// Six 128x64 register files holding a capture, written on clk_tx and read on clk_trn.
module capture_mem (
  input  logic         write_clk,   // clk_tx
  input  logic         pair_wen,
  input  logic [8:0]   pair_index,  // macro = index[8:7], row = index[6:0]
  input  logic [63:0]  pair_wdata,  // {Q1, I1, Q0, I0}
  input  logic [1:0]   obs_wen,     // one per chain
  input  logic [7:0]   obs_index,   // row = index[7:1], half = index[0]
  input  logic [31:0]  obs_wdata,   // {Q, I}
  input  logic         read_clk,    // clk_trn
  input  logic [5:0]   ren,
  input  logic [6:0]   raddr,
  output logic [383:0] rdata        // {macro 5, ..., macro 0}
);

  // PAIR WRITE SELECT
  logic [3:0] pair_macro_wen;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_macro_wen[k] = pair_wen && (pair_index[8:7] == 2'(k));
    end
  end

  // OBSERVATION HALF SELECT
  logic [63:0] obs_wmask;

  assign obs_wmask = obs_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // MACROS
  fakeregfile_128x64 macro_0 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (pair_macro_wen[0]),
    .ren_in   (ren[0]),
    .waddr_in (pair_index[6:0]),
    .raddr_in (raddr),
    .wdata_in (pair_wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata[63:0])
  );

  fakeregfile_128x64 macro_1 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (pair_macro_wen[1]),
    .ren_in   (ren[1]),
    .waddr_in (pair_index[6:0]),
    .raddr_in (raddr),
    .wdata_in (pair_wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata[127:64])
  );

  fakeregfile_128x64 macro_2 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (pair_macro_wen[2]),
    .ren_in   (ren[2]),
    .waddr_in (pair_index[6:0]),
    .raddr_in (raddr),
    .wdata_in (pair_wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata[191:128])
  );

  fakeregfile_128x64 macro_3 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (pair_macro_wen[3]),
    .ren_in   (ren[3]),
    .waddr_in (pair_index[6:0]),
    .raddr_in (raddr),
    .wdata_in (pair_wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata[255:192])
  );

  fakeregfile_128x64 macro_4 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (obs_wen[0]),
    .ren_in   (ren[4]),
    .waddr_in (obs_index[7:1]),
    .raddr_in (raddr),
    .wdata_in ({obs_wdata, obs_wdata}),
    .wmask_in (obs_wmask),
    .rdata_out(rdata[319:256])
  );

  fakeregfile_128x64 macro_5 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (obs_wen[1]),
    .ren_in   (ren[5]),
    .waddr_in (obs_index[7:1]),
    .raddr_in (raddr),
    .wdata_in ({obs_wdata, obs_wdata}),
    .wmask_in (obs_wmask),
    .rdata_out(rdata[383:320])
  );

endmodule
