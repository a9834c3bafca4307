// Four-state simulation of the top from an unknown power-up: no control output stays unknown after reset.
`timescale 1ps / 1fs

module fourstate_tb;

  // CLOCKS
  logic clk_tx = 1'b0;
  logic clk_trn = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_shift = 1'b0;

  always #(406.9) clk_tx = ~clk_tx;
  always #(508.6) clk_trn = ~clk_trn;
  always #(1250.0) clk_fab = ~clk_fab;

  // PORTS
  logic        rst_tx_n;
  logic        rst_trn_n;
  logic        rst_fab_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic [31:0] obs_tdata;
  logic        obs_tuser;
  logic        obs_tvalid;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        test_mode;
  logic        test_se;
  logic [15:0] test_si;
  logic [15:0] test_so;
  logic        test_tx_trigger;
  logic        test_trn_trigger;

  midge_dpd dut (
    .clk_tx          (clk_tx),
    .clk_trn         (clk_trn),
    .clk_shift       (clk_shift),
    .rst_tx_n        (rst_tx_n),
    .rst_trn_n       (rst_trn_n),
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .obs_tdata       (obs_tdata),
    .obs_tuser       (obs_tuser),
    .obs_tvalid      (obs_tvalid),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .test_mode       (test_mode),
    .test_se         (test_se),
    .test_si         (test_si),
    .test_so         (test_so),
    .test_tx_trigger (test_tx_trigger),
    .test_trn_trigger(test_trn_trigger)
  );

  // RESULTS
  bit    checking = 1'b0;
  bit    functional = 1'b0;
  bit    shifted = 1'b0;
  string phase = "power-up";
  int    passed = 0;
  int    failed = 0;

  function automatic void expect_true(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %t: %s", $realtime, message);
    end
  endfunction

  // WATCHED SIGNALS
  // A signal is watched from the start of checking (ALWAYS), only in func (FUNC, logic that scan initializes in
  // silicon, since the RTL has no chains), or only after the first shift (SHIFTED, the pulse counts).
  localparam int ALWAYS = 0;
  localparam int FUNC = 1;
  localparam int SHIFTED = 2;

  string names[$];
  int    classes[$];
  int    unknown[$];
  event  sample;

  function automatic int enroll(string name, int watch_class);
    names.push_back(name);
    classes.push_back(watch_class);
    unknown.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic bit watching(int watch_class);
    return checking && (watch_class == ALWAYS || watch_class == FUNC && functional
                        || watch_class == SHIFTED && shifted);
  endfunction

  function automatic void flag(int index);
    if (unknown[index] == 0) begin
      $display("ERROR %t: %s unknown in %s", $realtime, names[index], phase);
    end
    unknown[index]++;
  endfunction

  // A signal is unknown when its XOR reduction is, which any X or Z bit makes so
  `define WATCH(CLASS, SIGNAL) \
    initial begin \
      int index; \
      index = enroll(`"SIGNAL`", CLASS); \
      forever begin \
        @(sample); \
        if (watching(CLASS) && ((^(SIGNAL)) === 1'bx)) flag(index); \
      end \
    end

  // clock controllers and reset synchronizers
  `WATCH(ALWAYS, dut.u_occ_tx.clk_out)
  `WATCH(ALWAYS, dut.u_occ_trn.clk_out)
  `WATCH(ALWAYS, dut.u_occ_fab.clk_out)
  `WATCH(ALWAYS, dut.u_occ_tx.enable)
  `WATCH(ALWAYS, dut.u_occ_trn.enable)
  `WATCH(ALWAYS, dut.u_occ_fab.u_gate.enable)
  `WATCH(ALWAYS, dut.u_occ_tx.shift_select)
  `WATCH(ALWAYS, dut.u_occ_trn.shift_select)
  `WATCH(ALWAYS, dut.u_occ_fab.shift_select)
  `WATCH(ALWAYS, dut.u_reset_tx.rst)
  `WATCH(ALWAYS, dut.u_reset_trn.rst)
  `WATCH(ALWAYS, dut.u_reset_fab.rst)
  `WATCH(SHIFTED, dut.u_occ_config.tx_pulses)
  `WATCH(SHIFTED, dut.u_occ_config.trn_pulses)

  // ports
  `WATCH(FUNC, m_axis_tvalid)
  `WATCH(FUNC, ahb_hreadyout)
  `WATCH(FUNC, ahb_hresp)

  // up flags and command channels
  `WATCH(FUNC, dut.tx_up)
  `WATCH(FUNC, dut.trn_up)
  `WATCH(FUNC, dut.u_ahb_regs.tx_up_seen)
  `WATCH(FUNC, dut.u_ahb_regs.trn_up_seen)
  `WATCH(FUNC, dut.u_ahb_regs.drop_seen)
  `WATCH(FUNC, dut.txset_req)
  `WATCH(FUNC, dut.txset_ack)
  `WATCH(FUNC, dut.txset_busy)
  `WATCH(FUNC, dut.capture_req)
  `WATCH(FUNC, dut.capture_ack)
  `WATCH(FUNC, dut.capture_busy)
  `WATCH(FUNC, dut.trn_req)
  `WATCH(FUNC, dut.trn_ack)
  `WATCH(FUNC, dut.trn_busy)
  `WATCH(FUNC, dut.u_txset_dst.taken)
  `WATCH(FUNC, dut.u_capture_dst.taken)
  `WATCH(FUNC, dut.u_trn_dst.taken)
  `WATCH(FUNC, dut.u_ahb_regs.u_txset_src.holdoff)
  `WATCH(FUNC, dut.u_ahb_regs.u_capture_src.holdoff)
  `WATCH(FUNC, dut.u_ahb_regs.u_trn_src.holdoff)
  `WATCH(FUNC, dut.u_ahb_regs.txset_ready)
  `WATCH(FUNC, dut.u_ahb_regs.capture_ready)
  `WATCH(FUNC, dut.u_ahb_regs.trn_ready)

  // register file
  `WATCH(FUNC, dut.u_ahb_regs.sync)
  `WATCH(FUNC, dut.u_ahb_regs.sync_readback)
  `WATCH(FUNC, dut.u_ahb_regs.active_set)
  `WATCH(FUNC, dut.u_ahb_regs.pending_set)
  `WATCH(FUNC, dut.u_ahb_regs.switch_pending)
  `WATCH(FUNC, dut.u_ahb_regs.capture_state)
  `WATCH(FUNC, dut.u_ahb_regs.training_busy)
  `WATCH(FUNC, dut.u_ahb_regs.train_value)
  `WATCH(FUNC, dut.u_ahb_regs.loop_delay)
  `WATCH(FUNC, dut.u_ahb_regs.events)
  `WATCH(FUNC, dut.u_ahb_regs.bus_state)
  `WATCH(FUNC, dut.u_ahb_regs.reset_refused)
  `WATCH(FUNC, dut.u_ahb_regs.window_sent)

  // tx control, ingress and sequencer
  `WATCH(FUNC, dut.u_tx_ctrl.set_next)
  `WATCH(FUNC, dut.u_tx_ctrl.switching)
  `WATCH(FUNC, dut.u_tx_ctrl.drop_flag)
  `WATCH(FUNC, dut.u_datapath.u_ingress.frame_cycle)
  `WATCH(FUNC, dut.u_datapath.u_ingress.idle_frames)
  `WATCH(FUNC, dut.u_datapath.u_ingress.sample_valid)
  `WATCH(FUNC, dut.u_datapath.u_ingress.drop)
  `WATCH(FUNC, dut.u_datapath.u_features.valid_absolute)
  `WATCH(FUNC, dut.u_datapath.u_features.valid_estimate)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.set_current)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.set_previous)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.valid_current)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.valid_previous)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.coeff_raddr)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.coeff_ren)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.slot_address)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.valid_address)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.select)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.slot_read)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.slot_multiply)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.slot_sums)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.output_slot)
  `WATCH(FUNC, dut.u_datapath.u_sequencer.output_valid)
  `WATCH(FUNC, dut.u_datapath.u_output.out_slot)

  // capture
  `WATCH(FUNC, dut.u_capture.armed)
  `WATCH(FUNC, dut.u_capture.running)
  `WATCH(FUNC, dut.u_capture.cap_valid)
  `WATCH(FUNC, dut.u_capture.frame)
  `WATCH(FUNC, dut.u_capture.obs_offset)
  `WATCH(FUNC, dut.u_capture.pair_wen)
  `WATCH(FUNC, dut.u_capture.obs_valid_q)
  `WATCH(FUNC, dut.u_capture.obs_wen)

  // training engine
  `WATCH(FUNC, dut.u_trn_engine.state)
  `WATCH(FUNC, dut.u_trn_engine.ready)
  `WATCH(FUNC, dut.u_trn_engine.busy_training)
  `WATCH(FUNC, dut.u_trn_engine.count)
  `WATCH(FUNC, dut.u_trn_engine.writeback_start)
  `WATCH(FUNC, dut.u_trn_engine.finish)
  `WATCH(FUNC, dut.u_trn_engine.walk_read_take)
  `WATCH(FUNC, dut.u_trn_engine.issue_ring_shift)
  `WATCH(FUNC, dut.u_trn_engine.history_shift)
  `WATCH(FUNC, dut.u_trn_engine.issue_load)
  `WATCH(FUNC, dut.u_trn_engine.issue_ring_write)
  `WATCH(FUNC, dut.u_trn_engine.issue_aux_write)
  `WATCH(FUNC, dut.u_trn_engine.load[3])
  `WATCH(FUNC, dut.u_trn_engine.ring_write[4])
  `WATCH(FUNC, dut.u_trn_engine.ring_write[6])
  `WATCH(FUNC, dut.u_trn_engine.aux_write[6])
  `WATCH(FUNC, dut.u_trn_engine.fetch_kind[2])
  `WATCH(FUNC, dut.u_trn_engine.cap_ren)
  `WATCH(FUNC, dut.u_trn_engine.writeback.active)
  `WATCH(FUNC, dut.u_trn_engine.writeback.done)
  `WATCH(FUNC, dut.u_trn_engine.writeback.take)
  `WATCH(FUNC, dut.u_trn_engine.writeback.take_field)
  `WATCH(FUNC, dut.u_trn_engine.writeback.ring_shift)
  `WATCH(FUNC, dut.u_trn_engine.coef_wen)
  `WATCH(FUNC, dut.u_trn_engine.coef_wmacro)

  // working-weight ring clocks
  `WATCH(FUNC, dut.u_trn_engine.g_lane[0].lane.weights.ring_clk)
  `WATCH(FUNC, dut.u_trn_engine.g_lane[1].lane.weights.ring_clk)
  `WATCH(FUNC, dut.u_trn_engine.g_lane[2].lane.weights.ring_clk)
  `WATCH(FUNC, dut.u_trn_engine.g_lane[3].lane.weights.ring_clk)
  `WATCH(FUNC, dut.u_trn_engine.g_lane[4].lane.weights.ring_clk)
  `WATCH(FUNC, dut.u_trn_engine.g_lane[5].lane.weights.ring_clk)
  `WATCH(FUNC, dut.u_trn_engine.g_lane[6].lane.weights.ring_clk)
  `WATCH(FUNC, dut.u_trn_engine.g_lane[7].lane.weights.ring_clk)

  // weight hold run: deposits and probes
  // Every hierarchical name outside the watch list is defined here. A unit's registered output is used where it
  // holds the state, since a port is renamed less often than an internal register.
  `define TX_CLOCK dut.tx_clock
  `define COEFF_READ_DATA(n) dut.u_coeff_mem.macro_``n.rdata_out
  `define INGRESS_SAMPLE_VALID dut.u_datapath.u_ingress.sample_valid
  `define FEATURES_VALID_ABSOLUTE dut.u_datapath.u_features.valid_absolute
  `define FEATURES_VALID_ESTIMATE dut.u_datapath.u_features.valid_estimate
  `define FEATURES_IQ_TAP(c, t) dut.u_datapath.u_features.chain[c].iq_tap[t]
  `define FEATURES_MAGNITUDE_TAP(c, t) dut.u_datapath.u_features.chain[c].magnitude_tap[t]
  `define SEQUENCER_SELECT dut.u_datapath.u_sequencer.select
  `define SEQUENCER_SLOT_ADDRESS dut.u_datapath.u_sequencer.slot_address
  `define MAC_WEIGHT_DATA dut.u_datapath.u_mac_array.weight_data
  `define MAC_SUMS dut.u_datapath.u_mac_array.sums
  `define SLICE_RECODED(k) dut.u_datapath.u_mac_array.slice[k].u_slice.recoded
  `define SLICE_DIGITS(k) dut.u_datapath.u_mac_array.slice[k].u_slice.digits
  `define SLICE_OPERAND(k) dut.u_datapath.u_mac_array.slice[k].u_slice.operand
  `define SLICE_MIDDLE(k) dut.u_datapath.u_mac_array.slice[k].u_slice.middle

  // SAMPLING
  // A sampling clock unrelated to every design clock sees each level between edges
  always #(97.3) -> sample;

  // One check per signal and phase
  task automatic end_phase();
    for (int i = 0; i < names.size(); i++) begin
      if (unknown[i] == 0) begin
        passed++;
      end else begin
        failed++;
      end
      unknown[i] = 0;
    end
  endtask

  task automatic start_phase(string name);
    end_phase();
    phase = name;
  endtask

  // SCAN AND TRIGGER PINS
  task automatic shift_cycles(int cycles);
    repeat (cycles) begin
      #(5000.0);
      clk_shift = 1'b1;
      #(5000.0);
      clk_shift = 1'b0;
    end
  endtask

  // AHB-LITE MASTER
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_SET_SELECT = 16'h000C;
  localparam logic [15:0] ADDR_TRAIN = 16'h0018;
  localparam logic [15:0] COEFF_BASE = 16'h1000;

  // Address and control are X outside a transfer, so that only hsel and htrans decide
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
    @(posedge clk_fab);
    #(300.0);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(posedge clk_fab);
    #(300.0);
    ahb_idle();
    ahb_hwdata = write ? data : 'x;
    for (int i = 0; i < 40; i++) begin
      @(posedge clk_fab);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hreadyout === 1'b1 ? ahb_hresp : 1'bx;
    #(300.0);
    ahb_hwdata = 'x;
  endtask

  // FUNC
  // The reset synchronizers clock again only once the gates have reopened, so checking pauses for that time
  task automatic run_func();
    logic [31:0] rdata;
    logic        error;
    bit          synced;

    end_phase();
    checking = 1'b0;
    #(20000.0);
    checking = 1'b1;
    phase = "func reset";
    functional = 1'b1;
    #(40000.0);
    rst_tx_n = 1'b1;
    rst_trn_n = 1'b1;
    rst_fab_n = 1'b1;
    start_phase("func");

    // Sync state ends once both domains are restored
    synced = 1'b0;
    error = 1'b0;
    for (int i = 0; i < 40 && !synced && !$isunknown(error); i++) begin
      ahb_transfer(1'b0, ADDR_STATUS, 'x, rdata, error);
      synced = error === 1'b0 && rdata[18:16] === 3'b011;
    end
    expect_true(synced, $sformatf("register file still in sync state, STATUS %h", rdata));

    fork
      // stream in phase, then out of phase
      begin
        send_samples(120, 4);
        send_samples(20, 5);
      end

      // a switch, a refused training start, a refused coefficient read and register reads
      begin
        repeat (20) @(posedge clk_fab);
        ahb_transfer(1'b1, ADDR_SET_SELECT, 32'd1, rdata, error);
        expect_true(error === 1'b0, "set switch refused");
        ahb_transfer(1'b1, ADDR_TRAIN, 32'h0000_0012, rdata, error);
        expect_true(error === 1'b1, "training start without a capture accepted");
        ahb_transfer(1'b0, COEFF_BASE, 'x, rdata, error);
        expect_true(error === 1'b1, "coefficient window read accepted");
        ahb_transfer(1'b0, ADDR_ID, 'x, rdata, error);
        expect_true(error === 1'b0 && !$isunknown(rdata), $sformatf("ID read gave %h", rdata));
        repeat (100) @(posedge clk_fab);
        // Bits 20 and 21 are left out because the clip flags follow register files that were never written,
        // and the interface gives them meaning only once a set is loaded.
        ahb_transfer(1'b0, ADDR_STATUS, 'x, rdata, error);
        expect_true(error === 1'b0 && !$isunknown({rdata[31:22], rdata[19:0]}),
                    $sformatf("STATUS read gave %h", rdata));
      end
    join
    #(20000.0);
  endtask

  // One-cycle tvalid beats with random data, gap cycles apart; a gap of 4 keeps the six-cycle frame.
  task automatic send_samples(int count, int gap);
    repeat (count) begin
      @(posedge clk_tx);
      #(100.0);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, $urandom};
      @(posedge clk_tx);
      #(100.0);
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 'x;
      repeat (gap) @(posedge clk_tx);
    end
  endtask

  // R2-6 WEIGHT HOLD
  // Known operands stand for a scan load of the clk_tx flops that feed the MAC slices. Frame row 3 gives
  // slice 0 feature group 1 and slices 1 to 4 group 2, and the one-hot row held in slot_address makes the
  // select registers load that row again, so every feature operand reloads its own value.
  localparam int SLICES = 5;
  localparam int LANES = 8;
  localparam int MID_ROWS = 6;

  logic [63:0] weights [SLICES];
  logic [95:0] digits [SLICES];
  logic [9:0]  features [24];
  logic [3:0]  groups [SLICES];
  logic [79:0] operands [SLICES];
  logic [20:0] sums [SLICES];
  event        load_operands;

  // Booth digit j of an INT8 weight w is -2 w[2j+1] + w[2j] + w[2j-1], with w[-1] = 0. The slice registers it
  // as (one, two, negate) with negate taken from the top bit, so the bit triple 111 is a negative zero.
  function automatic logic [11:0] booth_lane(logic [7:0] weight);
    logic [8:0]  extended;
    logic [11:0] lane;
    int          value;
    extended = {weight, 1'b0};
    for (int j = 0; j < 4; j++) begin
      value = -2 * int'(extended[2*j+2]) + int'(extended[2*j+1]) + int'(extended[2*j]);
      lane[3*j] = value == 1 || value == -1;
      lane[3*j+1] = value == 2 || value == -2;
      lane[3*j+2] = extended[2*j+2];
    end
    return lane;
  endfunction

  function automatic int booth_value(logic [11:0] lane);
    int value;
    value = 0;
    for (int j = 0; j < 4; j++) begin
      value += (lane[3*j+2] ? -1 : 1) * (int'(lane[3*j]) + 2 * int'(lane[3*j+1])) * (4 ** j);
    end
    return value;
  endfunction

  function automatic logic [95:0] booth_digits(logic [63:0] weight_row);
    logic [95:0] row;
    for (int b = 0; b < LANES; b++) begin
      row[12*b +: 12] = booth_lane(weight_row[8*b +: 8]);
    end
    return row;
  endfunction

  initial begin
    weights = '{64'h807F_FF01_00C0_55AA, 64'h7F80_01FF_1234_5678, 64'h8080_8080_8080_8080,
                64'h7F7F_7F7F_7F7F_7F7F, 64'h0102_0408_1020_4080};
    // spread over the signed range, with both limits in group 2
    for (int i = 0; i < 24; i++) begin
      features[i] = 10'(37 * i * i - 300 * i + 11);
    end
    features[16] = 10'h200;
    features[17] = 10'h1FF;
    features[23] = 10'h200;
    groups = '{4'b0010, 4'b0100, 4'b0100, 4'b0100, 4'b0100};
    for (int k = 0; k < SLICES; k++) begin
      digits[k] = booth_digits(weights[k]);
      for (int b = 0; b < 8; b++) begin
        operands[k][10*b +: 10] = features[(k == 0 ? 8 : 16) + b];
      end
    end
    // slice sums of these weights and features (79530, -56705, 15360, -15240, 116310)
    sums = '{21'h0136AA, 21'h1F227F, 21'h003C00, 21'h1FC478, 21'h01C656};
  end

  function automatic logic [20:0] expected_sum(int k);
    int total;
    total = 0;
    for (int b = 0; b < 8; b++) begin
      total += $signed(weights[k][8*b +: 8]) * $signed(operands[k][10*b +: 10]);
    end
    return 21'(total);
  endfunction

  for (genvar c = 0; c < 2; c++) begin : chain
    for (genvar t = 0; t < 4; t++) begin : tap
      always @(load_operands) begin
        `FEATURES_IQ_TAP(c, t) = {features[12*c+3*t+1], features[12*c+3*t]};
        `FEATURES_MAGNITUDE_TAP(c, t) = features[12*c+3*t+2];
      end
    end
  end

  logic [95:0]            digits_seen [SLICES];
  logic [95:0]            recoded_seen [SLICES];
  logic [79:0]            operand_seen [SLICES];
  logic [MID_ROWS*21-1:0] middle_seen [SLICES];
  logic [20:0]            sum_seen [SLICES];

  for (genvar k = 0; k < SLICES; k++) begin : slice
    always @(load_operands) begin
      `SLICE_DIGITS(k) = digits[k];
      `SLICE_OPERAND(k) = operands[k];
    end

    assign digits_seen[k] = `SLICE_DIGITS(k);
    assign recoded_seen[k] = `SLICE_RECODED(k);
    assign operand_seen[k] = `SLICE_OPERAND(k);
    assign middle_seen[k] = `SLICE_MIDDLE(k);
    assign sum_seen[k] = `MAC_SUMS[21*k +: 21];
  end

  always @(load_operands) begin
    `SEQUENCER_SELECT = {groups[4], groups[3], groups[2], groups[1], groups[0]};
    `SEQUENCER_SLOT_ADDRESS = 6'b001000;
    `INGRESS_SAMPLE_VALID = 1'b0;
    `FEATURES_VALID_ABSOLUTE = 1'b0;
    `FEATURES_VALID_ESTIMATE = 1'b0;
  end

  // Carry-save rows between the stages, added modulo 2^21
  function automatic logic [20:0] row_total(logic [MID_ROWS*21-1:0] rows);
    logic [20:0] total;
    total = '0;
    for (int r = 0; r < MID_ROWS; r++) begin
      total += rows[21*r +: 21];
    end
    return total;
  endfunction

  int tx_pulses = 0;

  always @(posedge `TX_CLOCK) begin
    if (phase == "capture") begin
      tx_pulses++;
    end
  end

  task automatic force_macros();
    force `COEFF_READ_DATA(0) = 'x;
    force `COEFF_READ_DATA(1) = 'x;
    force `COEFF_READ_DATA(2) = 'x;
    force `COEFF_READ_DATA(3) = 'x;
    force `COEFF_READ_DATA(4) = 'x;
    force `COEFF_READ_DATA(5) = 'x;
  endtask

  task automatic run_hold();
    // test mode from power-up, then a shift that loads the pulse counts with their default of two
    #(12000.0);
    test_se = 1'b1;
    #(10000.0);
    checking = 1'b1;
    phase = "shift";
    shift_cycles(6);
    shifted = 1'b1;
    -> load_operands;
    #(1000.0);
    test_se = 1'b0;
    start_phase("capture");

    // macro read data unknown, then one burst of clk_tx pulses
    force_macros();
    #(12000.0);
    test_tx_trigger = 1'b1;
    #(20000.0);
    test_tx_trigger = 1'b0;
    #(10000.0);
    expect_true(tx_pulses == 2, $sformatf("%0d clk_tx pulses after the trigger, 2 programmed", tx_pulses));
  endtask

  // With test_mode low the digit registers load the recoded macro read data, so two clk_tx edges after the
  // same load must leave them unknown
  task automatic run_hold_off();
    #(20000.0);
    checking = 1'b1;
    phase = "func";
    force_macros();
    @(negedge `TX_CLOCK);
    -> load_operands;
    @(posedge `TX_CLOCK);
    @(posedge `TX_CLOCK);
    #(200.0);
  endtask

  task automatic check_operands();
    expect_true($bits(`SLICE_MIDDLE(0)) == MID_ROWS * 21,
                $sformatf("slice carry-save register of %0d bits, bench reads %0d", $bits(`SLICE_MIDDLE(0)),
                          MID_ROWS * 21));
    for (int k = 0; k < SLICES; k++) begin
      expect_true(expected_sum(k) === sums[k],
                  $sformatf("slice %0d test data give sum %h, table %h", k, expected_sum(k), sums[k]));
      expect_true(digits_seen[k] === digits[k],
                  $sformatf("slice %0d weight operands %h, loaded %h", k, digits_seen[k], digits[k]));
      expect_true(operand_seen[k] === operands[k],
                  $sformatf("slice %0d feature operands %h, loaded %h", k, operand_seen[k], operands[k]));
      expect_true(!$isunknown(middle_seen[k]) && row_total(middle_seen[k]) === sums[k],
                  $sformatf("slice %0d products after the second pulse %h, expected sum %h", k,
                            middle_seen[k], sums[k]));
      expect_true(sum_seen[k] === sums[k], $sformatf("slice %0d sum %h, expected %h", k, sum_seen[k], sums[k]));
      $display("slice %0d: weights %h, digits %h, features %h, sum %h", k, weights[k], digits_seen[k],
               operand_seen[k], sum_seen[k]);
    end
  endtask

  // The deposited digits must be those that the slice's own recoder forms from the same weights. Every lane
  // takes all 256 weights. The digit registers hold in test mode and clk_tx is stopped after the burst, so
  // driving the weight inputs here disturbs no register. The forced row is static because Icarus forces no
  // automatic variable.
  logic [8*SLICES*LANES-1:0] recoder_weights;

  task automatic check_recoder();
    int wrong_value;
    int wrong_digits;

    wrong_value = 0;
    wrong_digits = 0;
    for (int value = 0; value < 256; value++) begin
      if (booth_value(booth_lane(8'(value))) != int'($signed(8'(value)))) begin
        wrong_value++;
      end
      for (int lane = 0; lane < SLICES * LANES; lane++) begin
        recoder_weights[8*lane +: 8] = 8'(value + 37 * lane);
      end
      force `MAC_WEIGHT_DATA = recoder_weights;
      #(1.0);
      for (int k = 0; k < SLICES; k++) begin
        if (recoded_seen[k] !== booth_digits(recoder_weights[64*k +: 64])) begin
          if (wrong_digits == 0) begin
            $display("slice %0d recoder gives %h for weights %h, bench %h", k, recoded_seen[k],
                     recoder_weights[64*k +: 64], booth_digits(recoder_weights[64*k +: 64]));
          end
          wrong_digits++;
        end
      end
    end
    release `MAC_WEIGHT_DATA;
    expect_true(wrong_value == 0, $sformatf("bench Booth digits decode wrongly for %0d weights", wrong_value));
    expect_true(wrong_digits == 0, $sformatf("bench Booth digits differ from the recoder %0d times", wrong_digits));
    for (int k = 0; k < SLICES; k++) begin
      expect_true(digits_seen[k] === digits[k],
                  $sformatf("slice %0d weight operands %h after the recoder check, loaded %h", k, digits_seen[k],
                            digits[k]));
    end
  endtask

  // MAIN
  string start = "func";
  string skip = "";

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("start=%s", start));
    void'($value$plusargs("skip_reset=%s", skip));
    test_si = 'x;
    test_si[15] = 1'b0;
    test_tx_trigger = 1'b0;
    test_trn_trigger = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    obs_tvalid = 1'b0;
    obs_tuser = 1'bx;
    obs_tdata = 'x;
    ahb_idle();
    ahb_hready = 1'b1;
    ahb_hwdata = 'x;

    if (start == "func") begin
      // Power-up in func with clk_shift stopped and the resets asserted; +skip_reset=tx leaves one reset off
      test_mode = 1'b0;
      test_se = 1'b0;
      rst_tx_n = skip == "tx";
      rst_trn_n = skip == "trn";
      rst_fab_n = skip == "fab";
      run_func();
    end else if (start == "hold" && $test$plusargs("hold_off")) begin
      test_mode = 1'b0;
      test_se = 1'b0;
      rst_tx_n = 1'b1;
      rst_trn_n = 1'b1;
      rst_fab_n = 1'b1;
      run_hold_off();
      check_operands();
    end else if (start == "hold") begin
      test_mode = 1'b1;
      test_se = 1'b0;
      rst_tx_n = 1'bx;
      rst_trn_n = 1'bx;
      rst_fab_n = 1'bx;
      run_hold();
      check_operands();
      check_recoder();
    end else begin
      // Power-up in test mode with unknown resets; +no_shift starts in capture and never shifts
      test_mode = 1'b1;
      test_se = 1'b0;
      rst_tx_n = 1'bx;
      rst_trn_n = 1'bx;
      rst_fab_n = 1'bx;
      #(12000.0);
      test_se = !$test$plusargs("no_shift");
      #(10000.0);
      checking = 1'b1;
      phase = "shift";
      if (test_se) begin
        shift_cycles(8);
        shifted = 1'b1;
      end
      #(2000.0);
      test_se = 1'b0;
      start_phase("capture");
      #(10000.0);
      test_tx_trigger = 1'b1;
      test_trn_trigger = 1'b1;
      #(20000.0);
      test_tx_trigger = 1'b0;
      test_trn_trigger = 1'b0;
      shift_cycles(2);
      #(10000.0);
      test_se = 1'b1;
      start_phase("second shift");
      shift_cycles(4);
      #(2000.0);
      test_se = 1'b0;
      #(10000.0);

      // Back to func with the resets asserted
      rst_tx_n = 1'b0;
      rst_trn_n = 1'b0;
      rst_fab_n = 1'b0;
      #(2000.0);
      test_mode = 1'b0;
      run_func();
    end
    end_phase();
    $display("fourstate_tb %s: %0d passed, %0d failed", failed == 0 ? "PASS" : "FAIL", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5000000.0);
    $display("fourstate_tb FAIL: watchdog in %s", phase);
    $fatal(1);
  end

endmodule
