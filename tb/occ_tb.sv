// Controller simulation: pulse counts per trigger and phase widths over random mode changes.
`timescale 1ps / 1fs

module occ_tb;

  // CLOCKS
  localparam real TX_HALF = 406.9;
  localparam real TRN_HALF = 508.6;
  localparam real FAB_HALF = 1250.0;
  localparam real SHIFT_HALF = 5000.0;
  localparam real SHIFT_PERIOD = 2.0 * SHIFT_HALF;

  logic clk_tx = 1'b0;
  logic clk_trn = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_shift = 1'b0;

  // Start phases are drawn before the clocks start, so every seed gives other phases
  initial begin
    #(1.0 * random_below(800));
    forever #(TX_HALF) clk_tx = ~clk_tx;
  end

  initial begin
    #(1.0 * random_below(1000));
    forever #(TRN_HALF) clk_trn = ~clk_trn;
  end

  initial begin
    #(1.0 * random_below(2500));
    forever #(FAB_HALF) clk_fab = ~clk_fab;
  end

  // SHIFT BRANCHES
  // clk_shift reaches each mux through a branch of delay cells, while the selects come from the pins. Each edge is
  // delayed on its own (transport delay), so no pulse is filtered.
  int shift_delay_tx = 300;    // ps, round figures above the layout's branches
  int shift_delay_trn = 300;
  int shift_delay_fab = 400;   // also clocks the pulse-count segment

  logic clk_shift_tx = 1'b0;
  logic clk_shift_trn = 1'b0;
  logic clk_shift_fab = 1'b0;

  always @(posedge clk_shift) begin
    fork
      #(shift_delay_tx) clk_shift_tx = 1'b1;
      #(shift_delay_trn) clk_shift_trn = 1'b1;
      #(shift_delay_fab) clk_shift_fab = 1'b1;
    join_none
  end

  always @(negedge clk_shift) begin
    fork
      #(shift_delay_tx) clk_shift_tx = 1'b0;
      #(shift_delay_trn) clk_shift_trn = 1'b0;
      #(shift_delay_fab) clk_shift_fab = 1'b0;
    join_none
  end

  // RANDOM NUMBERS
  int unsigned seed = 1;

  function automatic int unsigned random_below(int unsigned limit);
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed % limit;
  endfunction

  // Random delay in picoseconds with femtosecond steps, so mode changes fall at any phase
  task automatic wait_random(int unsigned min_ps, int unsigned spread_ps);
    #(min_ps + random_below(spread_ps * 1000 + 1) / 1000.0);
  endtask

  // DESIGN
  logic       test_mode;
  logic       test_se;
  logic       test_tx_trigger;
  logic       test_trn_trigger;
  logic       scan_in;
  logic       scan_out;
  logic [1:0] tx_pulses;
  logic [1:0] trn_pulses;
  logic       tx_out;
  logic       trn_out;
  logic       fab_out;

  occ_config u_occ_config (
    .clk       (clk_shift_fab),
    .test_se   (test_se),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .tx_pulses (tx_pulses),
    .trn_pulses(trn_pulses)
  );

  occ u_occ_tx (
    .clk      (clk_tx),
    .clk_shift(clk_shift_tx),
    .test_mode(test_mode),
    .test_se  (test_se),
    .trigger  (test_tx_trigger),
    .pulses   (tx_pulses),
    .clk_out  (tx_out)
  );

  occ u_occ_trn (
    .clk      (clk_trn),
    .clk_shift(clk_shift_trn),
    .test_mode(test_mode),
    .test_se  (test_se),
    .trigger  (test_trn_trigger),
    .pulses   (trn_pulses),
    .clk_out  (trn_out)
  );

  occ_fab u_occ_fab (
    .clk      (clk_fab),
    .clk_shift(clk_shift_fab),
    .test_mode(test_mode),
    .clk_out  (fab_out)
  );

  // MONITORS
  occ_tb_monitor #(.HALF(TX_HALF)) u_monitor_tx (
    .clk_source(clk_tx),
    .clk_out   (tx_out)
  );

  occ_tb_monitor #(.HALF(TRN_HALF)) u_monitor_trn (
    .clk_source(clk_trn),
    .clk_out   (trn_out)
  );

  occ_tb_monitor #(.HALF(FAB_HALF)) u_monitor_fab (
    .clk_source(clk_fab),
    .clk_out   (fab_out)
  );

  // TESTER RULES
  // 1. clk_shift is low from 2 ns before to 2 ns after every change of test_mode or test_se.
  // 2. test_se and clk_shift stay low for one clk_shift period after test_mode rises.
  // 3. test_se rises no earlier than two clk_shift periods after a trigger that rose in capture.
  localparam real RULE_WINDOW = 2000.0;
  localparam real WINDOW_TOLERANCE = 0.0005;   // half the time precision, so a change exactly at the edge passes

  int  rule_breaks = 0;
  bit  rule_break_expected = 1'b0;
  real select_change_time = -1.0e9;
  real shift_fall_time = -1.0e9;
  real mode_rise_time = -1.0e9;
  real trigger_rise_time = -1.0e9;

  task automatic rule_broken(string text);
    rule_breaks++;
    if (!rule_break_expected) begin
      $display("ERROR %t: tester rule broken: %s", $realtime, text);
    end
  endtask

  always @(test_mode or test_se) begin
    if ($realtime > 0.0 && clk_shift !== 1'b0) begin
      rule_broken("clk_shift high at a change of test_mode or test_se");
    end else if ($realtime > 0.0 && $realtime - shift_fall_time < RULE_WINDOW - WINDOW_TOLERANCE) begin
      rule_broken($sformatf("test_mode or test_se changed %0.3f ps after clk_shift fell",
                            $realtime - shift_fall_time));
    end
    select_change_time = $realtime;
  end

  // Checked at both edges, so that a change in the same time step as a fall is caught as well
  always @(clk_shift) begin
    if ($realtime > 0.0 && $realtime - select_change_time < RULE_WINDOW - WINDOW_TOLERANCE) begin
      rule_broken($sformatf("clk_shift edge %0.3f ps after a change of test_mode or test_se",
                            $realtime - select_change_time));
    end
    if (clk_shift === 1'b0) begin
      shift_fall_time = $realtime;
    end
  end

  always @(posedge test_mode) begin
    mode_rise_time = $realtime;
  end

  always @(posedge test_se or posedge clk_shift) begin
    if ($realtime > 0.0 && test_mode === 1'b1 && $realtime - mode_rise_time < SHIFT_PERIOD) begin
      rule_broken("test_se or clk_shift high within one clk_shift period after test_mode rose");
    end
  end

  always @(posedge test_tx_trigger or posedge test_trn_trigger) begin
    if (test_mode === 1'b1 && test_se === 1'b0) begin
      trigger_rise_time = $realtime;
    end
  end

  always @(posedge test_se) begin
    if (test_mode === 1'b1 && $realtime - trigger_rise_time < 2.0 * SHIFT_PERIOD) begin
      rule_broken("test_se rose within two clk_shift periods of a trigger");
    end
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %t: %s", $realtime, text);
    end
  endtask

  // Short phases, unknown levels and broken rules since the last call
  int short_seen[3] = '{0, 0, 0};
  int rules_seen = 0;

  task automatic check_clean(string where);
    check(u_monitor_tx.short_phases == short_seen[0], {where, ": shortened clk_tx pulse"});
    check(u_monitor_trn.short_phases == short_seen[1], {where, ": shortened clk_trn pulse"});
    check(u_monitor_fab.short_phases == short_seen[2], {where, ": shortened clk_fab pulse"});
    check(u_monitor_tx.unknown + u_monitor_trn.unknown + u_monitor_fab.unknown == 0, {where, ": unknown clock level"});
    check(rule_breaks == rules_seen, {where, ": tester rule broken"});
    short_seen = '{u_monitor_tx.short_phases, u_monitor_trn.short_phases, u_monitor_fab.short_phases};
    rules_seen = rule_breaks;
  endtask

  // PULSE ACCOUNT
  // Between mode changes every output edge is accounted for, except while a gate opens or closes after a change of
  // test_mode.
  int window_start[3] = '{0, 0, 0};
  int window_expected[3] = '{0, 0, 0};
  bit window_exact = 1'b0;

  task automatic open_window(bit exact);
    window_start = '{u_monitor_tx.rises, u_monitor_trn.rises, u_monitor_fab.rises};
    window_expected = '{0, 0, 0};
    window_exact = exact;
  endtask

  task automatic close_window(string where);
    if (window_exact) begin
      check(u_monitor_tx.rises - window_start[0] == window_expected[0],
            $sformatf("%s: %0d clk_tx pulses for %0d", where, u_monitor_tx.rises - window_start[0], window_expected[0]));
      check(u_monitor_trn.rises - window_start[1] == window_expected[1],
            $sformatf("%s: %0d clk_trn pulses for %0d", where, u_monitor_trn.rises - window_start[1], window_expected[1]));
      check(u_monitor_fab.rises - window_start[2] == window_expected[2],
            $sformatf("%s: %0d clk_fab pulses for %0d", where, u_monitor_fab.rises - window_start[2], window_expected[2]));
    end
    check_clean(where);
  endtask

  // SEGMENT MODEL
  // Stored counts are the pulse count minus one, exclusive-ORed with 01; the first bit shifted in leaves first.
  logic [3:0] segment_model;
  int         segment_known = 0;   // bits of segment_model that have been shifted in
  int         seen_tx[4] = '{0, 0, 0, 0};
  int         seen_trn[4] = '{0, 0, 0, 0};

  function automatic int expected_pulses(bit tx);
    logic [1:0] stored;
    logic [1:0] count;
    stored = tx ? segment_model[3:2] : segment_model[1:0];
    count = stored ^ 2'b01;
    return int'(count) + 1;
  endfunction

  // MODES
  typedef enum {
    FUNC,
    READY,
    SHIFT
  } mode_t;

  mode_t mode;

  // Functional clocks stay whole and every PLL edge reaches the output
  task automatic run_func(int unsigned length_ns);
    int tx_start;
    int trn_start;
    int fab_start;
    int tx_source;
    int trn_source;
    int fab_source;

    repeat (4) @(negedge clk_fab);
    @(negedge clk_tx);
    tx_start = u_monitor_tx.rises;
    tx_source = u_monitor_tx.source_rises;
    @(negedge clk_trn);
    trn_start = u_monitor_trn.rises;
    trn_source = u_monitor_trn.source_rises;
    @(negedge clk_fab);
    fab_start = u_monitor_fab.rises;
    fab_source = u_monitor_fab.source_rises;
    wait_random(length_ns * 1000, 20000);
    @(negedge clk_tx);
    check(u_monitor_tx.rises - tx_start == u_monitor_tx.source_rises - tx_source, "func: clk_tx edge missing");
    @(negedge clk_trn);
    check(u_monitor_trn.rises - trn_start == u_monitor_trn.source_rises - trn_source, "func: clk_trn edge missing");
    @(negedge clk_fab);
    check(u_monitor_fab.rises - fab_start == u_monitor_fab.source_rises - fab_source, "func: clk_fab edge missing");
    check_clean("func");
  endtask

  task automatic enter_test();
    wait_random(0, 3000);
    test_mode = 1'b1;
    wait_random(int'(SHIFT_PERIOD), 5000);
    mode = READY;
    open_window(1'b1);
  endtask

  task automatic leave_test();
    wait_random(int'(RULE_WINDOW), 3000);
    close_window(mode == SHIFT ? "shift" : "capture");
    test_mode = 1'b0;
    open_window(1'b0);
    if (test_se) begin
      wait_random(0, 20000);
      test_se = 1'b0;
    end
    mode = FUNC;
    run_func(100 + random_below(200));
  endtask

  // Shift bits into the segment; the last four set the counts. Triggers may rise in the middle of the shift or in
  // its last clk_shift period, and may be held high across the return to capture.
  typedef enum {
    NO_TRIGGER,
    TRIGGER_MIDDLE,
    TRIGGER_LATE
  } trigger_t;

  task automatic shift(int unsigned extra_bits, logic [3:0] segment, trigger_t trigger, bit held);
    int          bits;
    logic [11:0] data;

    bits = extra_bits + 4;
    data = 12'(random_below(4096));
    data[bits-1-:4] = segment;
    wait_random(int'(RULE_WINDOW), 3000);
    close_window(mode == SHIFT ? "shift" : "capture");
    test_se = 1'b1;
    mode = SHIFT;
    open_window(1'b1);
    wait_random(100, 3000);
    for (int i = 0; i < bits; i++) begin
      scan_in = data[i];
      if (trigger == TRIGGER_MIDDLE && i == bits / 2) begin
        test_tx_trigger = 1'b1;
        test_trn_trigger = 1'b1;
      end
      if (trigger == TRIGGER_MIDDLE && !held && i == bits / 2 + 1) begin
        test_tx_trigger = 1'b0;
        test_trn_trigger = 1'b0;
      end
      #(SHIFT_HALF);
      clk_shift = 1'b1;
      segment_model = {data[i], segment_model[3:1]};
      segment_known++;
      window_expected[0]++;
      window_expected[1]++;
      window_expected[2]++;
      #(SHIFT_HALF);
      clk_shift = 1'b0;
      check(segment_known < 4 || scan_out === segment_model[0], "shift: segment scan_out");
    end
    if (trigger == TRIGGER_LATE) begin
      wait_random(0, 3000);
      test_tx_trigger = 1'b1;
      test_trn_trigger = 1'b1;
      if (!held) begin
        wait_random(0, 2000);
        test_tx_trigger = 1'b0;
        test_trn_trigger = 1'b0;
      end
    end
  endtask

  task automatic end_shift();
    wait_random(int'(RULE_WINDOW), 3000);
    close_window("shift");
    test_se = 1'b0;
    open_window(1'b1);
    wait_random(int'(SHIFT_PERIOD), 5000);
    mode = READY;
  endtask

  // One trigger and the burst that follows it
  task automatic trigger_tx(int expected);
    int rises;
    int runs;

    rises = u_monitor_tx.rises;
    runs = u_monitor_tx.runs;
    test_tx_trigger = 1'b1;
    wait_random(int'(2.0 * SHIFT_PERIOD), 3000);
    check(u_monitor_tx.rises - rises == expected, $sformatf("capture: clk_tx gave %0d pulses for %0d", u_monitor_tx.rises - rises, expected));
    check(expected == 0 || u_monitor_tx.runs - runs == 1, "capture: clk_tx burst not contiguous");
    if (expected > 0) begin
      seen_tx[expected-1]++;
    end
    test_tx_trigger = 1'b0;
    wait_random(int'(SHIFT_PERIOD), 3000);
  endtask

  task automatic trigger_trn(int expected);
    int rises;
    int runs;

    rises = u_monitor_trn.rises;
    runs = u_monitor_trn.runs;
    test_trn_trigger = 1'b1;
    wait_random(int'(2.0 * SHIFT_PERIOD), 3000);
    check(u_monitor_trn.rises - rises == expected, $sformatf("capture: clk_trn gave %0d pulses for %0d", u_monitor_trn.rises - rises, expected));
    check(expected == 0 || u_monitor_trn.runs - runs == 1, "capture: clk_trn burst not contiguous");
    if (expected > 0) begin
      seen_trn[expected-1]++;
    end
    test_trn_trigger = 1'b0;
    wait_random(int'(SHIFT_PERIOD), 3000);
  endtask

  // Triggers on both controllers and clk_shift capture pulses for clk_fab, at independent times
  task automatic capture(int tx_triggers, int trn_triggers, int fab_pulses);
    window_expected[0] += tx_triggers * expected_pulses(1'b1);
    window_expected[1] += trn_triggers * expected_pulses(1'b0);
    window_expected[2] += fab_pulses;
    fork
      begin
        repeat (tx_triggers) begin
          wait_random(0, 20000);
          trigger_tx(expected_pulses(1'b1));
        end
      end
      begin
        repeat (trn_triggers) begin
          wait_random(0, 20000);
          trigger_trn(expected_pulses(1'b0));
        end
      end
      begin
        repeat (fab_pulses) begin
          wait_random(int'(SHIFT_HALF), 10000);
          clk_shift = 1'b1;
          #(SHIFT_HALF);
          clk_shift = 1'b0;
        end
      end
    join
  endtask

  // Segment value that gives the wanted pulse counts
  function automatic logic [3:0] segment_for(int tx, int trn);
    return {2'(tx - 1) ^ 2'b01, 2'(trn - 1) ^ 2'b01};
  endfunction

  // RULE BROKEN ON PURPOSE
  // Shift entered straight from func in the high phase of clk_tx: the mux takes clk_shift at once while the gate
  // still passes clk_tx, so the output pulse is cut.
  task automatic enter_shift_from_func();
    @(posedge clk_tx);
    #(TX_HALF / 2.0);
    test_mode = 1'b1;
    test_se = 1'b1;
    mode = SHIFT;
    open_window(1'b0);
    wait_random(int'(SHIFT_PERIOD), 3000);
  endtask

  // CHANGES AT A SET DISTANCE FROM CLK_SHIFT
  // Capture to shift, shift to capture and capture to func, each change placed a given time after the last clk_shift
  // fall at the pin, with the next clk_shift rise 2 ns after the change. Inside rule 1's window the branch of occ_tx
  // and occ_trn is still high when their select moves to it, and each output gives a runt pulse.
  task automatic change_after_fall(int delay);
    logic [3:0] segment;

    segment = 4'(random_below(16));

    // Capture pulse, then shift
    window_expected[2]++;
    clk_shift = 1'b1;
    #(SHIFT_HALF);
    clk_shift = 1'b0;
    #(delay);
    close_window("capture");
    test_se = 1'b1;
    mode = SHIFT;
    open_window(1'b1);

    // Load the counts
    for (int i = 0; i < 4; i++) begin
      scan_in = segment[i];
      #(i == 0 ? RULE_WINDOW : SHIFT_HALF);
      clk_shift = 1'b1;
      segment_model = {segment[i], segment_model[3:1]};
      segment_known++;
      window_expected[0]++;
      window_expected[1]++;
      window_expected[2]++;
      #(SHIFT_HALF);
      clk_shift = 1'b0;
      check(segment_known < 4 || scan_out === segment_model[0], "shift: segment scan_out");
    end

    // Capture pulse, then func
    #(delay);
    close_window("shift");
    test_se = 1'b0;
    mode = READY;
    open_window(1'b1);
    #(RULE_WINDOW);
    window_expected[2]++;
    clk_shift = 1'b1;
    #(SHIFT_HALF);
    clk_shift = 1'b0;
    #(delay);
    close_window("capture");
    test_mode = 1'b0;
    open_window(1'b0);
    mode = FUNC;
    run_func(100 + random_below(200));
  endtask

  // SEQUENCE
  int unsigned iterations = 200;
  bit          break_rule = 1'b0;
  int          change_delay = -1;   // ps from a clk_shift fall to a mode change, none if negative
  string       start = "func";

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("start=%s", start));
    break_rule = $test$plusargs("break_rule");
    void'($value$plusargs("change_after_fall=%d", change_delay));
    void'($value$plusargs("shift_delay_tx=%d", shift_delay_tx));
    void'($value$plusargs("shift_delay_trn=%d", shift_delay_trn));
    void'($value$plusargs("shift_delay_fab=%d", shift_delay_fab));
    $display("shift branch delays: occ_tx %0d ps, occ_trn %0d ps, occ_fab %0d ps", shift_delay_tx, shift_delay_trn,
             shift_delay_fab);
    if (seed == 0) begin
      seed = 1;
    end
    scan_in = 1'b0;
    test_tx_trigger = 1'b0;
    test_trn_trigger = 1'b0;
    test_mode = start == "test";
    test_se = start == "test";
    mode = start == "test" ? SHIFT : FUNC;

    // Power-up with clk_shift stopped
    #(20000.0);
    u_monitor_tx.armed = 1'b1;
    u_monitor_trn.armed = 1'b1;
    u_monitor_fab.armed = 1'b1;
    if (mode == FUNC) begin
      run_func(200);
      if (break_rule) begin
        enter_shift_from_func();
      end else begin
        enter_test();
      end
    end

    // Mode changes near the rule 1 window
    if (change_delay >= 0) begin
      if (mode == SHIFT) begin
        end_shift();
      end
      change_after_fall(change_delay);
      enter_test();
    end

    // Every count on both controllers
    for (int count = 1; count <= 4; count++) begin
      shift(random_below(5), segment_for(count, 5 - count), NO_TRIGGER, 1'b0);
      end_shift();
      capture(1 + random_below(2), 1 + random_below(2), random_below(3));
    end

    // Triggers during shift, then triggers held high across arming, which wait for their next rising edge
    shift(random_below(5), segment_for(3, 2), TRIGGER_MIDDLE, 1'b0);
    end_shift();
    capture(0, 0, 1);
    shift(random_below(5), segment_for(2, 3), TRIGGER_LATE, 1'b0);
    end_shift();
    capture(1, 0, 0);
    for (int late = 0; late < 2; late++) begin
      shift(random_below(5), segment_for(4, 1), late != 0 ? TRIGGER_LATE : TRIGGER_MIDDLE, 1'b1);
      end_shift();
      wait_random(int'(2.0 * SHIFT_PERIOD), 10000);
      test_tx_trigger = 1'b0;
      test_trn_trigger = 1'b0;
      wait_random(int'(SHIFT_PERIOD), 3000);
      capture(1, 1, 0);
    end

    // Random walk over the modes
    for (int unsigned i = 0; i < iterations; i++) begin
      case (mode)
        FUNC: begin
          enter_test();
        end
        READY: begin
          case (random_below(4))
            0: begin
              leave_test();
            end
            1: begin
              if (segment_known >= 4) begin
                capture(random_below(3), random_below(3), random_below(3));
              end
            end
            default: begin
              shift(random_below(9), 4'(random_below(16)), trigger_t'(random_below(3)), 1'b0);
              if (random_below(5) == 0) begin
                leave_test();
              end else begin
                end_shift();
              end
            end
          endcase
        end
        default: begin
          end_shift();
        end
      endcase
    end
    if (mode != FUNC) begin
      if (mode == SHIFT) begin
        end_shift();
      end
      leave_test();
    end

    // The measurement catches a cut pulse
    rule_break_expected = 1'b1;
    u_monitor_tx.expect_short = 1'b1;
    u_monitor_trn.expect_short = 1'b1;
    enter_shift_from_func();
    check(u_monitor_tx.short_phases > short_seen[0], "rule broken on purpose: no shortened clk_tx pulse seen");
    check(rule_breaks > rules_seen, "rule broken on purpose: rule check silent");
    short_seen = '{u_monitor_tx.short_phases, u_monitor_trn.short_phases, u_monitor_fab.short_phases};
    rules_seen = rule_breaks;
    end_shift();
    rule_break_expected = 1'b0;
    u_monitor_tx.expect_short = 1'b0;
    u_monitor_trn.expect_short = 1'b0;
    leave_test();

    for (int count = 0; count < 4; count++) begin
      check(seen_tx[count] > 0 && seen_trn[count] > 0, $sformatf("coverage: no burst of %0d pulses", count + 1));
    end
    $display("occ_tb %s: %0d passed, %0d failed", failed == 0 ? "PASS" : "FAIL", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200.0e6);
    $display("ERROR watchdog");
    $display("occ_tb FAIL: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule

// High and low phases of one controller output, and the runs of pulses at the PLL period.
module occ_tb_monitor #(
  parameter real HALF = 500.0   // half period of the PLL clock
) (
  input logic clk_source,
  input logic clk_out
);

  localparam real TOLERANCE = 1.0;

  bit  armed = 1'b0;
  bit  expect_short = 1'b0;
  int  rises = 0;
  int  source_rises = 0;
  int  runs = 0;
  int  short_phases = 0;
  int  unknown = 0;
  real last_rise = -1.0e9;
  real last_fall = -1.0e9;
  real spacing;

  always @(posedge clk_out) begin
    if (armed) begin
      if ($realtime - last_fall < HALF - TOLERANCE) begin
        short_phases++;
        if (!expect_short) begin
          $display("ERROR %t: %m low phase of %0.1f ps", $realtime, $realtime - last_fall);
        end
      end
      spacing = $realtime - last_rise;
      if (spacing < 2.0 * HALF - TOLERANCE || spacing > 2.0 * HALF + TOLERANCE) begin
        runs++;
      end
    end
    rises++;
    last_rise = $realtime;
  end

  always @(negedge clk_out) begin
    if (armed && $realtime - last_rise < HALF - TOLERANCE) begin
      short_phases++;
      if (!expect_short) begin
        $display("ERROR %t: %m high phase of %0.1f ps", $realtime, $realtime - last_rise);
      end
    end
    last_fall = $realtime;
  end

  always @(posedge clk_source or negedge clk_source) begin
    if (armed && $isunknown(clk_out)) begin
      unknown++;
      $display("ERROR %t: %m output unknown", $realtime);
    end
  end

  always @(posedge clk_source) begin
    source_rises++;
  end

endmodule
