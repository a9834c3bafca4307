// Dual-chain neural-network digital predistorter with capture, training and AHB-Lite control.
module midge_dpd (
  // clocks and resets
  input  logic        clk_tx,
  input  logic        clk_trn,
  input  logic        clk_shift,
  input  logic        rst_tx_n,
  input  logic        rst_trn_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  // west stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,

  // east stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,

  // observation stream
  input  logic [31:0] obs_tdata,
  input  logic        obs_tuser,
  input  logic        obs_tvalid,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // test
  input  logic        test_mode,
  input  logic        test_se,
  input  logic [15:0] test_si,
  output logic [15:0] test_so,
  input  logic        test_tx_trigger,
  input  logic        test_trn_trigger
);

  // SCAN ENABLE
  // test_se is free in func, so it enables scan only in test mode. A kit cell, so that scan insertion finds the net
  // that it drives.
  logic scan_enable;

  AND2x2_ASAP7_75t_SL u_scan_enable (
    .A(test_mode),
    .B(test_se),
    .Y(scan_enable)
  );

  // CLOCK CONTROLLERS
  logic [1:0] tx_pulses;
  logic [1:0] trn_pulses;
  logic       config_scan_out;  // continues the clk_fab chain after scan insertion
  logic       tx_clock;
  logic       trn_clock;
  logic       fab_clock;

  occ_config u_occ_config (
    .clk       (clk_shift),
    .test_se   (scan_enable),
    .scan_in   (test_si[15]),
    .scan_out  (config_scan_out),
    .tx_pulses (tx_pulses),
    .trn_pulses(trn_pulses)
  );

  occ u_occ_tx (
    .clk      (clk_tx),
    .clk_shift(clk_shift),
    .test_mode(test_mode),
    .test_se  (test_se),
    .trigger  (test_tx_trigger),
    .pulses   (tx_pulses),
    .clk_out  (tx_clock)
  );

  occ u_occ_trn (
    .clk      (clk_trn),
    .clk_shift(clk_shift),
    .test_mode(test_mode),
    .test_se  (test_se),
    .trigger  (test_trn_trigger),
    .pulses   (trn_pulses),
    .clk_out  (trn_clock)
  );

  occ_fab u_occ_fab (
    .clk      (clk_fab),
    .clk_shift(clk_shift),
    .test_mode(test_mode),
    .clk_out  (fab_clock)
  );

  // Scan outputs are driven once the chains are stitched
  assign test_so = 16'd0;

  // RESET SYNCHRONIZERS
  logic tx_rst;
  logic trn_rst;
  logic fab_rst;

  cdc_reset u_reset_tx (
    .clk      (tx_clock),
    .rst_n    (rst_tx_n),
    .test_mode(test_mode),
    .rst      (tx_rst)
  );

  cdc_reset u_reset_trn (
    .clk      (trn_clock),
    .rst_n    (rst_trn_n),
    .test_mode(test_mode),
    .rst      (trn_rst)
  );

  cdc_reset u_reset_fab (
    .clk      (fab_clock),
    .rst_n    (rst_fab_n),
    .test_mode(test_mode),
    .rst      (fab_rst)
  );

  // COMMAND CHANNELS
  logic        txset_req;
  logic [5:0]  txset_data;
  logic        txset_ack;
  logic        txset_busy;
  logic [5:0]  txset_reply;

  logic        capture_req;
  logic [7:0]  capture_data;
  logic        capture_ack;
  logic        capture_busy;

  logic        trn_req;
  logic [78:0] trn_data;
  logic        trn_ack;
  logic        trn_busy;
  logic [31:0] trn_reply;

  logic        tx_up;
  logic        trn_up;
  logic        drop_flag;
  logic [1:0]  clip_flag;

  // REGISTER FILE (clk_fab)
  ahb_regs u_ahb_regs (
    .clk         (fab_clock),
    .rst         (fab_rst),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hrdata      (ahb_hrdata),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .tx_up       (tx_up),
    .trn_up      (trn_up),
    .tx_drop     (drop_flag),
    .tx_clip     (clip_flag),
    .txset_req   (txset_req),
    .txset_data  (txset_data),
    .txset_ack   (txset_ack),
    .txset_busy  (txset_busy),
    .txset_reply (txset_reply),
    .capture_req (capture_req),
    .capture_data(capture_data),
    .capture_ack (capture_ack),
    .capture_busy(capture_busy),
    .trn_req     (trn_req),
    .trn_data    (trn_data),
    .trn_ack     (trn_ack),
    .trn_busy    (trn_busy),
    .trn_reply   (trn_reply)
  );

  // TX SET CHANNEL (clk_tx)
  logic       txset_valid;
  logic [5:0] txset_command;
  logic       txset_ready;
  logic       txset_done;
  logic [5:0] txset_result;

  cdc_hs_dst #(
    .DATA_WIDTH (6),
    .REPLY_WIDTH(6)
  ) u_txset_dst (
    .clk      (tx_clock),
    .rst      (tx_rst),
    .req      (txset_req),
    .req_data (txset_data),
    .ack      (txset_ack),
    .busy     (txset_busy),
    .ack_data (txset_reply),
    .cmd_valid(txset_valid),
    .cmd_data (txset_command),
    .cmd_ready(txset_ready),
    .cmd_done (txset_done),
    .cmd_reply(txset_result)
  );

  logic [3:0] set_next;
  logic       frame_start;
  logic       out_slot;
  logic       drop;
  logic [1:0] clipped;
  logic       cap_running;
  logic       cap_valid;

  tx_ctrl u_tx_ctrl (
    .clk        (tx_clock),
    .rst        (tx_rst),
    .cmd_valid  (txset_valid),
    .cmd_op     (txset_command[5:4]),
    .cmd_set    (txset_command[3:0]),
    .cmd_ready  (txset_ready),
    .cmd_done   (txset_done),
    .cmd_reply  (txset_result),
    .frame_start(frame_start),
    .drop       (drop),
    .clipped    (clipped),
    .cap_running(cap_running),
    .cap_valid  (cap_valid),
    .up         (tx_up),
    .set_next   (set_next),
    .drop_flag  (drop_flag),
    .clip_flag  (clip_flag)
  );

  // DATAPATH (clk_tx)
  logic [383:0] coeff_rdata;
  logic [5:0]   coeff_raddr;
  logic         coeff_ren;

  dpd_datapath u_datapath (
    .clk          (tx_clock),
    .rst          (tx_rst),
    .test_mode    (test_mode),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .up           (tx_up),
    .set_next     (set_next),
    .coeff_rdata  (coeff_rdata),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .clipped      (clipped),
    .coeff_raddr  (coeff_raddr),
    .coeff_ren    (coeff_ren),
    .frame_start  (frame_start),
    .out_slot     (out_slot),
    .drop         (drop)
  );

  // CAPTURE (clk_tx)
  logic       capture_valid;
  logic [7:0] capture_command;
  logic       capture_ready;
  logic       capture_done;

  cdc_hs_dst #(
    .DATA_WIDTH (8),
    .REPLY_WIDTH(1)
  ) u_capture_dst (
    .clk      (tx_clock),
    .rst      (tx_rst),
    .req      (capture_req),
    .req_data (capture_data),
    .ack      (capture_ack),
    .busy     (capture_busy),
    .ack_data (),
    .cmd_valid(capture_valid),
    .cmd_data (capture_command),
    .cmd_ready(capture_ready),
    .cmd_done (capture_done),
    .cmd_reply(1'b0)
  );

  logic        pair_wen;
  logic [8:0]  pair_index;
  logic [63:0] pair_wdata;
  logic [1:0]  obs_wen;
  logic [7:0]  obs_index;
  logic [31:0] obs_wdata;

  dpd_capture u_capture (
    .clk           (tx_clock),
    .rst           (tx_rst),
    .up            (tx_up),
    .cmd_valid     (capture_valid),
    .cmd_loop_delay(capture_command),
    .cmd_ready     (capture_ready),
    .cmd_done      (capture_done),
    .out_slot      (out_slot),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .obs_tdata     (obs_tdata),
    .obs_tuser     (obs_tuser),
    .obs_tvalid    (obs_tvalid),
    .cap_running   (cap_running),
    .cap_valid     (cap_valid),
    .pair_wen      (pair_wen),
    .pair_index    (pair_index),
    .pair_wdata    (pair_wdata),
    .obs_wen       (obs_wen),
    .obs_index     (obs_index),
    .obs_wdata     (obs_wdata)
  );

  // TRN CHANNEL (clk_trn)
  logic        trn_valid;
  logic [78:0] trn_command;
  logic        trn_ready;
  logic        trn_done;
  logic [31:0] trn_result;

  cdc_hs_dst #(
    .DATA_WIDTH    (79),
    .REPLY_WIDTH   (32),
    .REGISTER_REPLY(1'b0)
  ) u_trn_dst (
    .clk      (trn_clock),
    .rst      (trn_rst),
    .req      (trn_req),
    .req_data (trn_data),
    .ack      (trn_ack),
    .busy     (trn_busy),
    .ack_data (trn_reply),
    .cmd_valid(trn_valid),
    .cmd_data (trn_command),
    .cmd_ready(trn_ready),
    .cmd_done (trn_done),
    .cmd_reply(trn_result)
  );

  // TRAINING ENGINE (clk_trn)
  logic [383:0] cap_rdata;
  logic [5:0]   cap_ren;
  logic [6:0]   cap_raddr;
  logic         coef_wen;
  logic [2:0]   coef_wmacro;
  logic [5:0]   coef_waddr;
  logic [63:0]  coef_wdata;

  trn_engine u_trn_engine (
    .clk          (trn_clock),
    .rst          (trn_rst),
    .scan_enable  (scan_enable),
    .cmd_valid    (trn_valid),
    .cmd_op       (trn_command[78:76]),
    .cmd_addr     (trn_command[75:64]),
    .cmd_data     (trn_command[63:0]),
    .cap_rdata    (cap_rdata),
    .cmd_ready    (trn_ready),
    .cmd_done     (trn_done),
    .cmd_reply    (trn_result),
    .up           (trn_up),
    .busy_training(),
    .cap_ren      (cap_ren),
    .cap_raddr    (cap_raddr),
    .coef_wen     (coef_wen),
    .coef_wmacro  (coef_wmacro),
    .coef_waddr   (coef_waddr),
    .coef_wdata   (coef_wdata)
  );

  // MEMORIES
  coeff_mem u_coeff_mem (
    .read_clk (tx_clock),
    .ren      (coeff_ren),
    .raddr    (coeff_raddr),
    .rdata    (coeff_rdata),
    .write_clk(trn_clock),
    .wen      (coef_wen),
    .wmacro   (coef_wmacro),
    .waddr    (coef_waddr),
    .wdata    (coef_wdata)
  );

  capture_mem u_capture_mem (
    .write_clk (tx_clock),
    .pair_wen  (pair_wen),
    .pair_index(pair_index),
    .pair_wdata(pair_wdata),
    .obs_wen   (obs_wen),
    .obs_index (obs_index),
    .obs_wdata (obs_wdata),
    .read_clk  (trn_clock),
    .ren       (cap_ren),
    .raddr     (cap_raddr),
    .rdata     (cap_rdata)
  );

endmodule
