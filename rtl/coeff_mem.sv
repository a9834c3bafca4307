// Six 64x64 register files holding the ten coefficient sets, read on clk_tx and written on clk_trn.
module coeff_mem (
  input  logic         read_clk,   // clk_tx
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [383:0] rdata,      // {macro 5, ..., macro 0}
  input  logic         write_clk,  // clk_trn
  input  logic         wen,
  input  logic [2:0]   wmacro,
  input  logic [5:0]   waddr,
  input  logic [63:0]  wdata
);

  // WRITE SELECT
  logic [5:0] macro_wen;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      macro_wen[k] = wen && (wmacro == 3'(k));
    end
  end

  // MACROS
  fakeregfile_64x64 macro_0 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (macro_wen[0]),
    .ren_in   (ren),
    .waddr_in (waddr),
    .raddr_in (raddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata[63:0])
  );

  fakeregfile_64x64 macro_1 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (macro_wen[1]),
    .ren_in   (ren),
    .waddr_in (waddr),
    .raddr_in (raddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata[127:64])
  );

  fakeregfile_64x64 macro_2 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (macro_wen[2]),
    .ren_in   (ren),
    .waddr_in (waddr),
    .raddr_in (raddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata[191:128])
  );

  fakeregfile_64x64 macro_3 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (macro_wen[3]),
    .ren_in   (ren),
    .waddr_in (waddr),
    .raddr_in (raddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata[255:192])
  );

  fakeregfile_64x64 macro_4 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (macro_wen[4]),
    .ren_in   (ren),
    .waddr_in (waddr),
    .raddr_in (raddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata[319:256])
  );

  fakeregfile_64x64 macro_5 (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (macro_wen[5]),
    .ren_in   (ren),
    .waddr_in (waddr),
    .raddr_in (raddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata[383:320])
  );

endmodule
