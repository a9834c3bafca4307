// Counts the QUERY commands that the register file sends after a reset of clk_fab alone.
// +running=N: the capture runs for the first N read-backs. +tx_down: clk_tx is down until RESTORE.
`timescale 1ns / 1ps
module sync_readback_tb;

  localparam int CYCLES = 4000;
  localparam logic [1:0] TX_QUERY = 2'd2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1.25 clk = !clk;

  // CHANNELS
  // Every channel is answered four cycles after its request.
  int running = 0;
  bit tx_down = 0;
  logic tx_up;
  int queries = 0;                // QUERY requests
  int others = 0;                 // other tx requests
  logic        txset_req;
  logic [5:0]  txset_data;
  logic        capture_req;
  logic [7:0]  capture_data;
  logic        trn_req;
  logic [78:0] trn_data;
  logic [3:0]  txset_delay = '0;
  logic [3:0]  capture_delay = '0;
  logic [3:0]  trn_delay = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  always_ff @(posedge clk) begin
    txset_delay <= {txset_delay[2:0], txset_req};
    capture_delay <= {capture_delay[2:0], capture_req};
    trn_delay <= {trn_delay[2:0], trn_req};
  end

  ahb_regs dut (
    .clk         (clk),
    .rst         (rst),
    .hsel        (1'b0),
    .haddr       (16'd0),
    .htrans      (2'd0),
    .hwrite      (1'b0),
    .hsize       (3'd2),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .tx_up       (tx_up),
    .trn_up      (1'b1),
    .tx_drop     (1'b0),
    .tx_clip     (2'b00),
    .txset_req   (txset_req),
    .txset_data  (txset_data),
    .txset_ack   (txset_delay[3]),
    .txset_busy  (1'b0),
    .txset_reply ({queries <= running, 5'd0}),
    .capture_req (capture_req),
    .capture_data(capture_data),
    .capture_ack (capture_delay[3]),
    .capture_busy(1'b0),
    .trn_req     (trn_req),
    .trn_data    (trn_data),
    .trn_ack     (trn_delay[3]),
    .trn_busy    (1'b0),
    .trn_reply   (32'd0)
  );

  // QUERY COUNT
  logic txset_req_last = 1'b0;
  always_ff @(posedge clk) begin
    txset_req_last <= txset_req;
    if (!rst && txset_req && !txset_req_last) begin
      if (txset_data[5:4] == TX_QUERY) queries++;
      else others++;
    end
  end

  assign tx_up = !tx_down || others > 0;

  int expect_queries;
  int expect_others;
  initial begin
    void'($value$plusargs("running=%d", running));
    tx_down = $test$plusargs("tx_down");
    expect_queries = tx_down ? 0 : running + 1;
    expect_others = tx_down ? 1 : 0;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (CYCLES) @(posedge clk);
    $display("sync_readback_tb: %0d QUERY and %0d other tx commands in %0d cycles after reset", queries, others,
             CYCLES);
    if (queries == expect_queries && others == expect_others) $display("sync_readback_tb PASS");
    else $display("sync_readback_tb FAIL: %0d QUERY and %0d other commands expected", expect_queries, expect_others);
    $finish;
  end

endmodule
