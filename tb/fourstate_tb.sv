// Four-state simulation from an unknown power-up: no control output stays unknown after reset.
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

  // TESTER PINS
  logic        rst_tx_n;
  logic        rst_trn_n;
  logic        rst_fab_n;
  logic        test_mode;
  logic        test_se;
  logic [15:0] test_si;
  logic        test_tx_trigger;
  logic        test_trn_trigger;

  // DESIGN
  // Each control signal has a class: 0 is checked from the start of checking, 1 only in func (logic that scan
  // initializes in silicon has no chains in the RTL), 2 only after the first shift (the pulse counts).
`ifdef FOURSTATE_TOP
  localparam int COUNT = 16;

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
  logic [15:0] test_so;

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

  // Inside the top only the controllers and reset synchronizers are named, by their instance names
  logic [COUNT-1:0] controls;

  assign controls = {
    m_axis_tvalid,
    ahb_hreadyout,
    ahb_hresp,
    dut.u_occ_tx.clk_out,
    dut.u_occ_trn.clk_out,
    dut.u_occ_fab.clk_out,
    dut.u_occ_tx.enable,
    dut.u_occ_trn.enable,
    dut.u_occ_fab.u_gate.enable,
    dut.u_reset_tx.rst,
    dut.u_reset_trn.rst,
    dut.u_reset_fab.rst,
    dut.u_occ_config.tx_pulses,
    dut.u_occ_config.trn_pulses
  };

  string names[COUNT];
  int    classes[COUNT];

  initial begin
    names = '{"m_axis_tvalid", "ahb_hreadyout", "ahb_hresp", "occ_tx clock", "occ_trn clock", "occ_fab clock",
              "occ_tx enable", "occ_trn enable", "occ_fab enable", "rst_tx", "rst_trn", "rst_fab",
              "tx_pulses[1]", "tx_pulses[0]", "trn_pulses[1]", "trn_pulses[0]"};
    classes = '{1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 2, 2, 2, 2};
  end

  // Idle bus and stream inputs
  initial begin
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    obs_tdata = '0;
    obs_tuser = 1'b0;
    obs_tvalid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
  end
`else
  localparam int COUNT = 16;

  logic [1:0] tx_pulses;
  logic [1:0] trn_pulses;
  logic       scan_out;
  logic       tx_clock;
  logic       trn_clock;
  logic       fab_clock;
  logic       rst_tx;
  logic       rst_trn;
  logic       rst_fab;

  occ_config u_occ_config (
    .clk       (clk_shift),
    .test_se   (test_se),
    .scan_in   (test_si[15]),
    .scan_out  (scan_out),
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

  // Reset synchronizers on the controller outputs, as the domains see them
  cdc_reset u_rst_tx (
    .clk      (tx_clock),
    .rst_n    (rst_tx_n),
    .test_mode(test_mode),
    .rst      (rst_tx)
  );

  cdc_reset u_rst_trn (
    .clk      (trn_clock),
    .rst_n    (rst_trn_n),
    .test_mode(test_mode),
    .rst      (rst_trn)
  );

  cdc_reset u_rst_fab (
    .clk      (fab_clock),
    .rst_n    (rst_fab_n),
    .test_mode(test_mode),
    .rst      (rst_fab)
  );

  logic [COUNT-1:0] controls;

  assign controls = {
    tx_clock,
    trn_clock,
    fab_clock,
    u_occ_tx.enable,
    u_occ_trn.enable,
    u_occ_fab.u_gate.enable,
    u_occ_tx.shift_select,
    u_occ_trn.shift_select,
    u_occ_fab.shift_select,
    rst_tx,
    rst_trn,
    rst_fab,
    tx_pulses,
    trn_pulses
  };

  string names[COUNT];
  int    classes[COUNT];

  initial begin
    names = '{"occ_tx clock", "occ_trn clock", "occ_fab clock", "occ_tx enable", "occ_trn enable", "occ_fab enable",
              "occ_tx select", "occ_trn select", "occ_fab select", "rst_tx", "rst_trn", "rst_fab",
              "tx_pulses[1]", "tx_pulses[0]", "trn_pulses[1]", "trn_pulses[0]"};
    classes = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 2, 2, 2, 2};
  end
`endif

  // SAMPLING
  // A sampling clock unrelated to every design clock sees each level between edges
  bit    checking = 1'b0;
  bit    functional = 1'b0;
  bit    shifted = 1'b0;
  int    unknown[COUNT];
  string phase = "power-up";
  int    passed = 0;
  int    failed = 0;

  logic level;

  // The level is copied first: Icarus gives $isunknown of a variable bit-select the wrong answer
  always #(97.3) begin
    if (checking) begin
      for (int i = 0; i < COUNT; i++) begin
        level = controls[COUNT-1-i];
        if ((classes[i] == 0 || classes[i] == 1 && functional || classes[i] == 2 && shifted)
            && level !== 1'b0 && level !== 1'b1) begin
          if (unknown[i] == 0) begin
            $display("ERROR %t: %s unknown in %s", $realtime, names[i], phase);
          end
          unknown[i]++;
        end
      end
    end
  end

  // One check per signal and phase
  task automatic end_phase();
    for (int i = 0; i < COUNT; i++) begin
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

  // TESTER
  task automatic shift_cycles(int cycles);
    repeat (cycles) begin
      #(5000.0);
      clk_shift = 1'b1;
      #(5000.0);
      clk_shift = 1'b0;
    end
  endtask

  // The reset synchronizers clock again only once the gates have reopened, so checking pauses for that time
  task automatic run_func();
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
`ifdef FOURSTATE_TOP
    repeat (200) begin
      repeat (6) @(posedge clk_tx);
      #(100.0);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, $urandom};
      @(posedge clk_tx);
      #(100.0);
      s_axis_tvalid = 1'b0;
    end
`else
    #(200000.0);
`endif
  endtask

  string start = "func";

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("start=%s", start));
    for (int i = 0; i < COUNT; i++) begin
      unknown[i] = 0;
    end
    test_si = '0;
    test_tx_trigger = 1'b0;
    test_trn_trigger = 1'b0;

    if (start == "func") begin
      // Power-up in func with clk_shift stopped and the resets asserted
      test_mode = 1'b0;
      test_se = 1'b0;
      rst_tx_n = 1'b0;
      rst_trn_n = 1'b0;
      rst_fab_n = 1'b0;
      run_func();
    end else begin
      // Power-up in test mode with unknown resets; +no_shift starts in capture and never shifts
      test_mode = 1'b1;
      test_se = !$test$plusargs("no_shift");
      rst_tx_n = 1'bx;
      rst_trn_n = 1'bx;
      rst_fab_n = 1'bx;
      #(30000.0);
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

endmodule
