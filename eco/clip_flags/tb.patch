diff -ruN a/tb/dpd_reference_pkg.sv b/tb/dpd_reference_pkg.sv
--- a/tb/dpd_reference_pkg.sv	2026-12-23 14:16:13.218379250 +0000
+++ b/tb/dpd_reference_pkg.sv	2026-12-23 14:16:13.224197457 +0000
@@ -21,6 +21,8 @@
   // Class methods are called, not inlined, which keeps the bench's generated processes small.
   class model;
 
+    static logic [1:0] clipped;      // chains whose output infer clamped
+
     static function longint sat(longint value, int bits);
       longint high;
       longint low;
@@ -152,6 +154,7 @@
       int c;
       int r;
       logic [63:0] result;
+      clipped = 2'b00;
       feature_vector(tap0, tap1, tap2, tap3, x);
 
       // hidden layer
@@ -176,6 +179,7 @@
             + longint'(shortcut[set][c][r][1]) * field16(tap0, 2 * c + 1)
             + (accumulated <<< 14) + (longint'(dc[set][o]) <<< 13) + 4096;
         result[16 * o +: 16] = 16'(sat(sum >>> 13, 16));
+        if (sat(sum >>> 13, 16) != (sum >>> 13)) clipped[c] = 1'b1;
       end
       return result;
     endfunction
@@ -312,9 +316,9 @@
     endfunction
 
     static function string status_text(logic [31:0] status);
-      return $sformatf("active %0d pending %0d switch %0b capture %0d training %0b target %0d tx %0b trn %0b sync %0b drop %0b",
+      return $sformatf("active %0d pending %0d switch %0b capture %0d training %0b target %0d tx %0b trn %0b sync %0b drop %0b clip %0b%0b",
                        status[3:0], status[7:4], status[8], status[10:9], status[11], status[15:12], status[16],
-                       status[17], status[18], status[19]);
+                       status[17], status[18], status[19], status[21], status[20]);
     endfunction
 
     static function void status(logic [31:0] data, logic [31:0] mask, logic [31:0] expected, string what);
diff -ruN a/tb/midge_dpd_tb.sv b/tb/midge_dpd_tb.sv
--- a/tb/midge_dpd_tb.sv	2026-12-23 14:16:13.219194261 +0000
+++ b/tb/midge_dpd_tb.sv	2026-12-23 14:16:13.225235953 +0000
@@ -14,7 +14,7 @@
   localparam logic [15:0] COEFF_BASE = 16'h1000;
   localparam logic [15:0] WEIGHT_BASE = 16'h2000;
   localparam logic [15:0] CAPTURE_BASE = 16'h4000;
-  localparam logic [31:0] ID_VALUE = 32'h4D44_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4D44_0102;
 
   localparam int TRAIN_SHIFT = 2;       // learning-rate shift k of the training case, passes = 1
   localparam int TRN_SWEEP_STEPS = 24;  // trn reset offsets per window read sweep, after the first
@@ -32,6 +32,14 @@
   localparam int EVENT_SWITCH_DONE = 4;
   localparam int EVENT_SWITCH_FAILED = 5;
 
+  // EVENTS bits that send CLEAR, and STATUS bits of the flags
+  localparam logic [31:0] CLEAR_DROP = 32'h0008_0000;
+  localparam logic [31:0] CLEAR_CLIP0 = 32'h0010_0000;
+  localparam logic [31:0] CLEAR_CLIP1 = 32'h0020_0000;
+  localparam logic [31:0] CLEAR_ALL = 32'h0038_0000;
+  localparam int CLIP_DC = 12000;       // DC term of the clip sets, so an output clamps past 32767 - 12000 at its input
+  localparam int CLIP_TRIALS = 36;      // writes of the collision sweep
+
   localparam int CAPTURE_IDLE = 0;
   localparam int CAPTURE_FILLING = 1;
   localparam int CAPTURE_FULL = 2;
@@ -43,6 +51,7 @@
   localparam int SOURCE_TRAIN = 2;
   localparam int SOURCE_CHECK = 3;
   localparam int SOURCE_SCALE = 4;
+  localparam int SOURCE_CLIP = 5;
   localparam int TAG_RESET = -2;
   localparam int TAG_NONE = -1;
 
@@ -203,6 +212,21 @@
   logic [31:0] obs_word [$];
   logic obs_chain [$];
 
+  // CLIP FLAGS AS EXPECTED
+  int clip_expect [2];               // 0, 1, or -1 while either value is allowed
+  real clip_change [2];              // when the expected flag last changed in clk_tx
+  real clip_edge [2];                // clk_tx edge that ended the last clamped beat
+  real clip_unsure_edge [2];         // edge that ended the last beat not judged
+  int clip_beats [2];
+  int clip_judged;                   // STATUS reads whose clip flags were compared
+  real clear_end [$];                // end of the OKAY cycle of each accepted clear
+  logic [1:0] clear_chains [$];
+  logic [63:0] inject_words [int];   // words of the clip source by stream position
+  real tx_rise_time;
+  real tx_fall_time;
+  real tx_half;
+  real fab_fall_time;
+
   // AHB TRANSFER LIST
   int xfer_count;
   logic [15:0] xfer_addr [16];
@@ -214,6 +238,8 @@
   int xfer_waits [16];
   logic xfer_select [16];
   logic [1:0] xfer_trans [16];
+  real xfer_address_end [16];        // end of the address phase
+  real xfer_end [16];                // end of the last data phase cycle
   int ahb_release;                   // reset released with the first address phase: 1 tx, 2 trn, 3 fab
   logic ahb_start;
   logic bench_ready = 1'b0;
@@ -224,6 +250,8 @@
   endfunction
 
   task automatic finish_bench();
+    $display("note: clip flags compared %0d times in STATUS reads, %0d and %0d clamped beats on chains 0 and 1",
+             clip_judged, clip_beats[0], clip_beats[1]);
     if (bench_log::errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -284,6 +312,9 @@
 
   assign clk_shift = shift_phase & shift_clock_on;
 
+  always @(posedge clk_tx) tx_rise_time = $realtime;
+  always @(negedge clk_fab) fab_fall_time = $realtime;
+
   // WATCHDOG
   initial begin
     watchdog_ns = 400000.0;
@@ -310,12 +341,13 @@
       SOURCE_TRAIN: return train_stimulus_words[position];
       SOURCE_CHECK: return check_stimulus_words[position];
       SOURCE_SCALE: return scale_words[position % 64];
+      SOURCE_CLIP: return inject_words.exists(position) ? inject_words[position] : random_word(20000);
       default: return random_word(20000);
     endcase
   endfunction
 
   function automatic int source_tag(int source, int position);
-    if (source == SOURCE_RANDOM || source == SOURCE_SCALE) return TAG_NONE;
+    if (source == SOURCE_RANDOM || source == SOURCE_SCALE || source == SOURCE_CLIP) return TAG_NONE;
     return 10000 * source + position;
   endfunction
 
@@ -366,6 +398,90 @@
     return 1'b1;
   endfunction
 
+  // CLIP FLAGS AS EXPECTED
+  // A clamped beat sets its chain's flag at the clk_tx edge that ends the beat.
+  function automatic void clip_beat(logic [1:0] clipped, logic [1:0] known);
+    real edge_time;
+    if (!rst_tx_n) return;
+    edge_time = $realtime + tx_half;
+    for (int c = 0; c < 2; c++) begin
+      if (!known[c]) begin
+        clip_unsure_edge[c] = edge_time;
+        if (clip_expect[c] == 0) begin
+          clip_expect[c] = -1;
+          clip_change[c] = edge_time;
+        end
+      end else if (clipped[c]) begin
+        clip_edge[c] = edge_time;
+        clip_beats[c]++;
+        if (clip_expect[c] != 1) begin
+          clip_expect[c] = 1;
+          clip_change[c] = edge_time;
+        end
+      end
+    end
+  endfunction
+
+  // The synchronized tx reset clears both flags within a few cycles, and cancels a CLEAR on the channel.
+  function automatic void clip_reset();
+    for (int c = 0; c < 2; c++) begin
+      clip_expect[c] = 0;
+      clip_change[c] = $realtime + 8.0 * tx_half;
+      clip_edge[c] = -1.0;
+      clip_unsure_edge[c] = -1.0;
+    end
+    clear_end.delete();
+    clear_chains.delete();
+  endfunction
+
+  function automatic void clip_clear(real okay_end, logic [1:0] chains);
+    clear_end.push_back(okay_end);
+    clear_chains.push_back(chains);
+  endfunction
+
+  function automatic logic clip_pending(int chain);
+    foreach (clear_chains[i]) if (clear_chains[i][chain]) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A clear is taken at a clk_tx edge after the start of its OKAY cycle and at most three cycles after its end.
+  // A clamped beat that ended by the start of the OKAY cycle is therefore cleared, one that ends more than two
+  // cycles after its end always keeps the flag set, and in between either is allowed.
+  function automatic void clip_resolve();
+    real start;
+    real period;
+    logic [1:0] chains;
+    period = 2.0 * tx_half;
+    while (clear_end.size() > 0 && $realtime > clear_end[0] + 3.0 * period) begin
+      start = clear_end.pop_front();
+      chains = clear_chains.pop_front();
+      for (int c = 0; c < 2; c++) begin
+        if (!chains[c]) continue;
+        if (clip_edge[c] > start + 2.0 * period + 0.001) clip_expect[c] = 1;
+        else if (clip_edge[c] > start - fab_period || clip_unsure_edge[c] > start - fab_period) clip_expect[c] = -1;
+        else clip_expect[c] = 0;
+        clip_change[c] = clip_edge[c] > start + 3.0 * period ? clip_edge[c] : start + 3.0 * period;
+      end
+    end
+  endfunction
+
+  // Every STATUS read checks the clip flags once the expected value has held for two clk_fab cycles before the
+  // read's address phase. Where either value was allowed, the value read is taken as the flag from then on.
+  function automatic void clip_judge(logic [31:0] status, real address_end, string what);
+    for (int c = 0; c < 2; c++) begin
+      if (test_mode || clip_pending(c)) continue;
+      if (address_end - fab_period - clip_change[c] < 2.0 * fab_period) continue;
+      if (clip_expect[c] < 0) begin
+        clip_expect[c] = int'(status[20 + c]);
+        continue;
+      end
+      clip_judged++;
+      if (status[20 + c] !== clip_expect[c][0])
+        fail($sformatf("%s: chain %0d clip flag reads %b, expected %0d (%0d clamped beats, last change %0.1f ns)",
+                       what, c, status[20 + c], clip_expect[c], clip_beats[c], clip_change[c]));
+    end
+  endfunction
+
   // OUTPUT MONITOR
   function automatic void schedule_obs(longint index, logic [63:0] word, int tag);
     logic [31:0] value [2];
@@ -409,6 +525,8 @@
     logic drop;
     logic match_set;
     logic match_next;
+    logic [1:0] clip_set;
+    logic [1:0] clip_next;
     int used_set;
 
     outputs_seen++;
@@ -427,6 +545,7 @@
     end
     if (sent_index.size() == 0) begin
       fail($sformatf("m_axis_tvalid at cycle %0d with no sample sent %0d cycles before", index, latency));
+      clip_beat(2'b00, 2'b00);
       return;
     end
     if (latency < 0) begin
@@ -437,6 +556,7 @@
     if (sent_index[0] != index - latency) begin
       fail($sformatf("m_axis_tvalid at cycle %0d: no sample was sent at cycle %0d (latency %0d), next sent at %0d",
                      index, index - latency, latency, sent_index[0]));
+      clip_beat(2'b00, 2'b00);
       return;
     end
     data = sent_data.pop_front();
@@ -463,13 +583,22 @@
 
     // one set per sample
     expected = model::infer(mon_set, history[0], history[1], history[2], history[3]);
+    clip_set = model::clipped;
     match_set = (word === expected);
     match_next = 1'b0;
     expected_next = '0;
+    clip_next = 2'b00;
     if (mon_next >= 0) begin
       expected_next = model::infer(mon_next, history[0], history[1], history[2], history[3]);
+      clip_next = model::clipped;
       match_next = (word === expected_next);
     end
+
+    // clamps of the set that explains the word; a chain on which two matching sets disagree is not judged
+    if (match_set && match_next) clip_beat(clip_set & clip_next, ~(clip_set ^ clip_next));
+    else if (match_set) clip_beat(clip_set, 2'b11);
+    else if (match_next) clip_beat(clip_next, 2'b11);
+    else clip_beat(2'b00, 2'b00);
     used_set = mon_set;
     if (!match_set && match_next) begin
       switch_count++;
@@ -518,6 +647,8 @@
     logic [63:0] word;
     logic in_reset;
     tx_index = tx_index + 1;
+    tx_half = $realtime - tx_rise_time;
+    tx_fall_time = $realtime;
 
     // east stream
     if (valid_hold) begin
@@ -534,6 +665,8 @@
                        tx_index, last_output));
         last_output = m_axis_tdata;
       end
+    end else if (m_axis_tvalid !== 1'b0) begin
+      clip_beat(2'b00, 2'b00);
     end
 
     // tx reset driven from this process, released together with a sample in the first cycle after it
@@ -550,6 +683,7 @@
     if (!rst_tx_n && rst_tx_previous) begin
       tx_epoch++;
       hold_check = 1'b0;
+      clip_reset();
     end
     if (rst_tx_n && !rst_tx_previous) tx_release_index = tx_index;
     rst_tx_previous = rst_tx_n;
@@ -604,6 +738,8 @@
       obs_tuser = obs_chain.pop_front();
       void'(obs_when.pop_front());
     end
+
+    clip_resolve();
   endtask
 
   // AHB MASTER
@@ -649,6 +785,7 @@
         if (!ready) fail("ahb_hreadyout low with no transfer in its data phase");
         if (response) fail("ahb_hresp high with no transfer in its data phase");
         if (ready) begin
+          xfer_address_end[address_item] = $realtime + 0.1 * fab_period;
           data_item = address_item;
           address_item++;
         end
@@ -661,11 +798,16 @@
         xfer_error[data_item] = response;
         xfer_rdata[data_item] = ahb_hrdata;
         xfer_waits[data_item] = wait_cycles;
+        xfer_end[data_item] = $realtime + 0.1 * fab_period;
+        if (!response && xfer_write[data_item] && xfer_select[data_item] && xfer_trans[data_item] == 2'b10
+            && xfer_size[data_item] == 3'd2 && xfer_addr[data_item] == ADDR_EVENTS && xfer_wdata[data_item][21:20] != 2'b00)
+          clip_clear(xfer_end[data_item], xfer_wdata[data_item][21:20]);
         if (response && !error_first) fail($sformatf("one-cycle ERROR response at %h", xfer_addr[data_item]));
         if (!response && error_first) fail($sformatf("OKAY after an ERROR first cycle at %h", xfer_addr[data_item]));
         wait_cycles = 0;
         error_first = 1'b0;
         if (address_item < xfer_count) begin
+          xfer_address_end[address_item] = $realtime + 0.1 * fab_period;
           data_item = address_item;
           address_item++;
         end else begin
@@ -737,6 +879,7 @@
 
   task automatic read_status(output logic [31:0] status);
     ahb_read(ADDR_STATUS, status, 1'b0, "STATUS read");
+    clip_judge(status, xfer_address_end[0], "STATUS read");
   endtask
 
   function automatic string status_text(logic [31:0] status);
@@ -1092,6 +1235,7 @@
 
   // RUN: WORKLOAD
   task automatic run_workload();
+    logic [31:0] status;
     int count;
     real msps;
     real start_ns;
@@ -1106,12 +1250,27 @@
     rate_outputs = 0;
     stream_start(SOURCE_STIMULUS, 0, count);
     start_ns = $realtime;
+
+    // set 3 clamps nothing in the first stretch, so the flags are still low near its end
+    while (outputs_seen < 1534) @(negedge clk_tx);
+    read_status(status);
+    if (status[21:20] != 2'b00 || clip_beats[0] + clip_beats[1] != 0)
+      fail($sformatf("clip flags %b near sample 1534, after %0d and %0d clamped beats in the reference",
+                     status[21:20], clip_beats[0], clip_beats[1]));
     wait_stream_done();
     end_ns = $realtime;
     if (outputs_seen != count) fail($sformatf("%0d outputs for %0d samples", outputs_seen, count));
     if (file_checked != count) fail($sformatf("%0d of %0d outputs compared with the case file", file_checked, count));
     expect_no_loss("workload");
     expect_status(32'h000F_FF0F, 32'h0003_0003, "STATUS after the workload");
+
+    // the flags show whether the reference clamped each chain anywhere in the stream
+    read_status(status);
+    $display("note: clamped beats in the workload: %0d on chain 0, %0d on chain 1, STATUS clip flags %b",
+             clip_beats[0], clip_beats[1], status[21:20]);
+    if (status[21:20] !== {clip_beats[1] > 0, clip_beats[0] > 0})
+      fail($sformatf("clip flags %b after the workload, with %0d and %0d clamped beats on chains 0 and 1",
+                     status[21:20], clip_beats[0], clip_beats[1]));
     msps = 1000.0 * (rate_outputs - 1) / (real'(last_output_index - first_output_index) * tx_period);
     $display("FIGURE msps %0.2f", msps);
     $display("FIGURE latency_cycles %0d", latency);
@@ -1153,7 +1312,7 @@
     xfer_add(1'b1, ADDR_SET_SELECT, 32'd5);
     ahb_run();
     check_response(0, 1'b0, "SET_SELECT 4");
-    check_response(1, 1'b1, "CLEAR_DROP while the tx set channel carries a switch");
+    check_response(1, 1'b1, "clear of the drop flag while the tx set channel carries a switch");
     check_response(2, 1'b0, "STATUS right after SET_SELECT");
     check_response(3, 1'b1, "second SET_SELECT while a switch is pending");
     status = xfer_rdata[2];
@@ -2463,6 +2622,419 @@
     expect_no_loss("stream after test mode");
   endtask
 
+  // RUN: CLIP FLAGS
+  // Clip set: identity shortcut, no network and one DC term per output, so an output word is its input plus
+  // DC[o] and clamps only past the limit. sign 1 gives I outputs +size and Q outputs -size.
+  function automatic void make_clip_set(int set, int sign, int size);
+    for (int h = 0; h < 8; h++) begin
+      b1[set][h] = 0;
+      for (int i = 0; i < 24; i++) w1q[set][h][i] = 0;
+    end
+    for (int o = 0; o < 4; o++) begin
+      for (int h = 0; h < 8; h++) w2q[set][o][h] = 0;
+      dc[set][o] = (o % 2 == 0) ? sign * size : -sign * size;
+    end
+    for (int c = 0; c < 2; c++) begin
+      for (int r = 0; r < 2; r++) begin
+        for (int col = 0; col < 2; col++) shortcut[set][c][r][col] = (r == col) ? 8192 : 0;
+      end
+    end
+    for (int r = 0; r < 6; r++) begin
+      for (int m = 0; m < 6; m++) coeff_image[6 * (6 * set + r) + m] = model::encode_word(set, r, m);
+    end
+    set_original[set] = 1'b0;
+  endfunction
+
+  // Input of output o that puts it beyond its limit by the given amount in a clip set (0: exactly at the limit).
+  function automatic int clip_input(int set, int o, int beyond);
+    if (dc[set][o] > 0) return 32767 - dc[set][o] + beyond;
+    return -32768 - dc[set][o] - beyond;
+  endfunction
+
+  function automatic logic [63:0] clip_word(int set, logic [3:0] over, int beyond);
+    logic [63:0] word;
+    for (int o = 0; o < 4; o++) begin
+      if (over[o]) word[16 * o +: 16] = 16'(clip_input(set, o, beyond));
+      else word[16 * o +: 16] = 16'(stream_random() % 5000);
+    end
+    return word;
+  endfunction
+
+  // Puts a word into the clip stream a few samples ahead and returns the clk_tx cycle of its beat.
+  task automatic clip_inject(logic [63:0] word, int ahead, output longint beat_index);
+    @(negedge clk_tx);
+    #0.01;
+    inject_words[stream_position + ahead] = word;
+    beat_index = next_send + 6 * ahead + latency;
+  endtask
+
+  // Waits until the expected flags have held for two clk_fab cycles and no clear is in flight.
+  task automatic clip_settle();
+    real ready;
+    do begin
+      @(negedge clk_fab);
+      ready = clip_change[0] > clip_change[1] ? clip_change[0] : clip_change[1];
+    end while (clear_end.size() > 0 || $realtime < ready + 2.0 * fab_period);
+  endtask
+
+  task automatic clip_status(logic [1:0] flags, string what);
+    logic [31:0] status;
+    clip_settle();
+    ahb_read(ADDR_STATUS, status, 1'b0, {"STATUS read ", what});
+    if (status[21:20] !== flags)
+      fail($sformatf("%s: clip flags %b, expected %b (%s)", what, status[21:20], flags, status_text(status)));
+    for (int c = 0; c < 2; c++) begin
+      if (clip_expect[c] >= 0 && clip_expect[c] != int'(flags[c]))
+        fail($sformatf("%s: the bench reference gives chain %0d flag %0d", what, c, clip_expect[c]));
+      clip_expect[c] = int'(status[20 + c]);
+    end
+  endtask
+
+  task automatic clip_beat_check(logic [63:0] word, logic [1:0] flags, string what);
+    longint beat_index;
+    clip_inject(word, 2, beat_index);
+    while (tx_index <= beat_index) @(negedge clk_tx);
+    clip_status(flags, what);
+  endtask
+
+  // A clear may wait while the channel still finishes the clear before it.
+  task automatic clip_clear_write(logic [31:0] bits, string what);
+    xfer_add(1'b1, ADDR_EVENTS, bits);
+    ahb_run();
+    check_response(0, 1'b0, what);
+  endtask
+
+  // Clears written at offsets around a lone clamped beat, each judged by the rule of clip_resolve. The offset is
+  // counted in clk_tx cycles from the end of the write's OKAY cycle to the end of the beat. The channel is never
+  // idle for long, so a write cannot be timed on its own: each goes behind a clear of both flags and a clear of
+  // the drop flag, and is placed from the end of the first and the time two clears took in the trial before.
+  // Every third write clears chain 0 alone, so chain 1 must stay set.
+  task automatic collision_sweep();
+    string outcomes;
+    logic [1:0] chains;
+    logic [31:0] status;
+    longint beat_index;
+    real period;
+    real target;
+    real channel_time;
+    real predicted_end;
+    real beat_edge;
+    real best_edge;
+    real offset;
+    real kept_lowest;
+    real cleared_highest;
+    int best_ahead;
+    int must;
+    int zones [4];
+    zones = '{0, 0, 0, 0};
+    outcomes = "";
+    kept_lowest = 100.0;
+    cleared_highest = -100.0;
+    channel_time = 14.0 * fab_period;
+    for (int trial = 0; trial < CLIP_TRIALS; trial++) begin
+      chains = (trial % 3 == 2) ? 2'b01 : 2'b11;
+      period = 2.0 * tx_half;
+      target = period * (-4.5 + 8.0 * ((trial * 7) % CLIP_TRIALS) / CLIP_TRIALS);
+      wait_tx((trial * 11) % 37);
+      xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0 | CLEAR_CLIP1);
+      xfer_add(1'b1, ADDR_EVENTS, CLEAR_DROP);
+      xfer_add(1'b1, ADDR_EVENTS, chains == 2'b01 ? CLEAR_CLIP0 : CLEAR_CLIP0 | CLEAR_CLIP1);
+      xfer_end[0] = -1.0;
+      best_edge = 0.0;
+      fork
+        ahb_run();
+        begin
+          wait (xfer_end[0] > 0.0);
+          @(negedge clk_tx);
+          #0.01;
+          predicted_end = xfer_end[0] + channel_time;
+          best_ahead = -1;
+          for (int ahead = 2; ahead < 16; ahead++) begin
+            beat_index = next_send + 6 * ahead + latency;
+            beat_edge = tx_fall_time + real'(beat_index - tx_index) * period + tx_half;
+            if (best_ahead < 0 || (beat_edge - predicted_end - target) ** 2 < (best_edge - predicted_end - target) ** 2) begin
+              best_ahead = ahead;
+              best_edge = beat_edge;
+            end
+          end
+          inject_words[stream_position + best_ahead] = clip_word(mon_set, 4'b1001, 10 + trial);
+        end
+      join
+      for (int k = 0; k < 3; k++) check_response(k, 1'b0, "clear of the collision sweep");
+      channel_time = xfer_end[2] - xfer_end[0];
+      while ($realtime < best_edge + period) @(negedge clk_tx);
+      if (clip_edge[0] < best_edge - 0.01 || clip_edge[0] > best_edge + 0.01)
+        fail($sformatf("sweep write %0d: last clamped beat at %0.3f ns, placed at %0.3f ns", trial, clip_edge[0],
+                       best_edge));
+      offset = (clip_edge[0] - xfer_end[2]) / period;
+
+      // outcome against the rule
+      clip_settle();
+      ahb_read(ADDR_STATUS, status, 1'b0, "STATUS read after a sweep write");
+      for (int c = 0; c < 2; c++) begin
+        if (!chains[c]) must = 1;
+        else if (offset <= -fab_period / period) must = 0;
+        else if (offset > 2.0) must = 1;
+        else must = -1;
+        if (must >= 0 && status[20 + c] !== must[0])
+          fail($sformatf("clear of %s, chain %0d beat clamped %0.2f clk_tx cycles after the OKAY cycle: flag %b, expected %0d",
+                         chains == 2'b01 ? "chain 0" : "both chains", c, offset, status[20 + c], must));
+        clip_expect[c] = int'(status[20 + c]);
+      end
+      outcomes = {outcomes, $sformatf(" %0.2f%s", offset, status[20] ? "K" : "C")};
+      if (status[20] && offset < kept_lowest) kept_lowest = offset;
+      if (!status[20] && offset > cleared_highest) cleared_highest = offset;
+      if (offset <= -fab_period / period) zones[0]++;
+      else if (offset <= 0.0) zones[1]++;
+      else if (offset <= 2.0) zones[2]++;
+      else zones[3]++;
+    end
+    $display("note: collision sweep (offset, K kept or C cleared):%s", outcomes);
+    $display("note: collision sweep: cleared up to %0.2f, kept from %0.2f clk_tx cycles; %0d, %0d, %0d and %0d writes with the beat ending before the OKAY cycle, in it, in the two cycles after it, and later",
+             cleared_highest, kept_lowest, zones[0], zones[1], zones[2], zones[3]);
+    if (zones[0] < 2 || zones[1] < 4 || zones[2] < 2 || zones[3] < 2)
+      fail("collision sweep left a range of offsets untried");
+    if (kept_lowest > 99.0 || cleared_highest < -99.0) fail("collision sweep saw only one outcome");
+  endtask
+
+  task automatic run_clip();
+    string what;
+    logic [31:0] status;
+    logic [31:0] events;
+    longint beat_index;
+    watchdog_ns = 40000.0;
+    power_up();
+    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    clip_status(2'b00, "after power-up");
+    make_clip_set(4, 1, CLIP_DC);
+    make_clip_set(5, -1, CLIP_DC - 1000);
+    load_set(4);
+    load_set(5);
+    select_set(4, 1'b0);
+    stream_start(SOURCE_CLIP, 0, 1000000);
+    wait_outputs(30, "clip stream start");
+    clip_status(2'b00, "in the background stream");
+
+    // words at their limits are not clamped, each word one past its limit sets its own chain's flag
+    for (int s = 4; s <= 5; s++) begin
+      if (s == 5) select_set(5, 1'b1);
+      clip_beat_check(clip_word(s, 4'b1111, 0), 2'b00, $sformatf("set %0d, every word at its limit", s));
+      for (int o = 0; o < 4; o++) begin
+        what = $sformatf("set %0d, output %0d clamped", s, o);
+        clip_beat_check(clip_word(s, 4'(1 << o), 1 + 900 * o), o < 2 ? 2'b01 : 2'b10, what);
+        clip_clear_write(o < 2 ? CLEAR_CLIP0 : CLEAR_CLIP1, {"clear after ", what});
+        clip_status(2'b00, {"cleared after ", what});
+      end
+    end
+
+    // both chains in one beat, each flag cleared alone, and a clear with no flag set
+    clip_beat_check(clip_word(5, 4'b1001, 40), 2'b11, "both chains clamped in one beat");
+    clip_clear_write(CLEAR_CLIP0, "clear of chain 0 alone");
+    clip_status(2'b10, "chain 1 after a clear of chain 0");
+    clip_clear_write(CLEAR_CLIP1 | CLEAR_DROP, "clear of chain 1 and the drop flag");
+    clip_status(2'b00, "after a clear of chain 1");
+    clip_clear_write(CLEAR_ALL, "clear with no flag set");
+    clip_status(2'b00, "after a clear with no flag set");
+    expect_read(ADDR_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after a clear with no flag set");
+
+    // clears while every beat clamps chain 1: the next beat sets the flag again
+    clip_inject(clip_word(5, 4'b0100, 300), 2, beat_index);
+    for (int n = 3; n < 40; n++) inject_words[stream_position + n] = clip_word(5, 4'b1000, 200 + n);
+    while (tx_index <= beat_index) @(negedge clk_tx);
+    for (int n = 0; n < 3; n++) begin
+      clip_clear_write(CLEAR_CLIP1, "clear while chain 1 keeps clamping");
+      wait_tx(5 + 3 * n);
+    end
+    clip_status(2'b10, "chain 1 after clears during clamped beats");
+    wait_outputs(40, "end of the clamped beats");
+    clip_clear_write(CLEAR_CLIP1, "clear after the clamped beats");
+    clip_status(2'b00, "after the clamped beats and a clear");
+
+    // STATUS shows a clear from the second clk_fab cycle after the OKAY cycle
+    for (int gap = 0; gap < 3; gap++) begin
+      clip_beat_check(clip_word(5, 4'b1111, 20 + gap), 2'b11, "both chains before a timed clear");
+      xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0 | CLEAR_CLIP1);
+      for (int k = 0; k < gap; k++) xfer_add_ignored(1'b1, 2'b00, 1'b0, ADDR_STATUS, 32'h0);
+      xfer_add(1'b0, ADDR_STATUS, 32'h0);
+      ahb_run();
+      check_response(0, 1'b0, "clear before a timed STATUS read");
+      check_response(gap + 1, 1'b0, "timed STATUS read");
+      status = xfer_rdata[gap + 1];
+      $display("note: STATUS read %0d clk_fab cycles after the OKAY cycle of a clear shows clip %b", gap,
+               status[21:20]);
+      if (gap == 2 && status[21:20] != 2'b00)
+        fail($sformatf("STATUS read 2 clk_fab cycles after the OKAY cycle of a clear: clip %b", status[21:20]));
+      clip_status(2'b00, "after a timed clear");
+    end
+
+    // bits 19 to 21 together clear the drop flag and both clip flags
+    @(negedge clk_tx);
+    glitch_at = next_send - 6 + 3;
+    if (glitch_at <= tx_index) glitch_at += 6;
+    clip_beat_check(clip_word(5, 4'b0110, 77), 2'b11, "both chains and a drop");
+    expect_status(32'h0038_0000, 32'h0038_0000, "drop and both clip flags");
+    xfer_add(1'b1, ADDR_EVENTS, CLEAR_ALL);
+    xfer_add_ignored(1'b1, 2'b00, 1'b0, ADDR_STATUS, 32'h0);
+    xfer_add_ignored(1'b1, 2'b00, 1'b0, ADDR_STATUS, 32'h0);
+    xfer_add(1'b0, ADDR_STATUS, 32'h0);
+    ahb_run();
+    check_response(0, 1'b0, "EVENTS write of bits 19 to 21");
+    if (xfer_rdata[3][21:19] != 3'b000)
+      fail($sformatf("STATUS after a write of bits 19 to 21: %s", status_text(xfer_rdata[3])));
+    clip_status(2'b00, "after a write of bits 19 to 21");
+
+    // a clear of chain 0 then one of chain 1: the second waits for the first
+    clip_beat_check(clip_word(5, 4'b0101, 90), 2'b11, "both chains before two clears");
+    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0);
+    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP1);
+    ahb_run();
+    check_response(0, 1'b0, "clear of chain 0");
+    check_response(1, 1'b0, "clear of chain 1 right behind");
+    $display("note: wait states of two clears back to back: %0d and %0d", xfer_waits[0], xfer_waits[1]);
+    if (xfer_waits[1] < 2) fail($sformatf("second clear took %0d wait states, so it did not wait for the first",
+                                          xfer_waits[1]));
+    clip_status(2'b00, "after two clears back to back");
+
+    // a clear then SET_SELECT: the switch waits for the clear
+    clip_beat_check(clip_word(5, 4'b0100, 95), 2'b10, "chain 1 before a clear and a switch");
+    mon_next = 4;
+    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP1);
+    xfer_add(1'b1, ADDR_SET_SELECT, 32'd4);
+    ahb_run();
+    check_response(0, 1'b0, "clear before SET_SELECT");
+    check_response(1, 1'b0, "SET_SELECT behind a clear");
+    if (xfer_waits[1] < 2) fail($sformatf("SET_SELECT behind a clear took %0d wait states", xfer_waits[1]));
+    finish_switch(4, 1'b1);
+    clip_status(2'b00, "after a clear then a switch");
+
+    // SET_SELECT then a clear: refused until the switch is answered, changing nothing
+    mon_next = 5;
+    ahb_write(ADDR_SET_SELECT, 32'd5, 1'b0, "SET_SELECT 5");
+    wait_events(32'h1 << EVENT_SWITCH_DONE, 2000, "switch done", events);
+    wait_outputs(8, "after the switch to set 5");
+    if (mon_next >= 0) fail("switch to set 5 not seen on m_axis");
+    clip_beat_check(clip_word(5, 4'b0010, 33), 2'b01, "chain 0 before a switch and a clear");
+    mon_next = 4;
+    xfer_add(1'b1, ADDR_SET_SELECT, 32'd4);
+    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0 | CLEAR_CLIP1 | 32'h10);
+    xfer_add(1'b0, ADDR_EVENTS, 32'h0);
+    ahb_run();
+    check_response(0, 1'b0, "SET_SELECT 4");
+    check_response(1, 1'b1, "clear while a switch is pending");
+    check_response(2, 1'b0, "EVENTS read after a refused clear");
+    if (!xfer_rdata[2][EVENT_SWITCH_DONE]) fail("a refused clear cleared EVENTS switch done");
+    wait_status(32'h0000_010F, 32'h0000_0004, 2000, "switch to set 4 answered");
+    wait_outputs(8, "after the switch to set 4");
+    if (mon_next >= 0) fail("switch to set 4 not seen on m_axis");
+    clip_status(2'b01, "chain 0 after a refused clear");
+
+    // an accepted clear also clears the EVENTS bits written as 1
+    clip_clear_write(CLEAR_CLIP0 | 32'h10, "clear with EVENTS switch done");
+    expect_read(ADDR_EVENTS, 32'h0, 32'h3F, "EVENTS after a clear with switch done");
+    clip_status(2'b00, "after a clear with switch done");
+
+    collision_sweep();
+    clip_resets();
+    stream_stop();
+    wait_stream_done();
+    expect_no_loss("clip");
+  endtask
+
+  // Each reset alone in mid-traffic, with the flags set, and a clear in the first cycle after it.
+  task automatic clip_resets();
+    logic [31:0] status;
+    longint beat_index;
+
+    // rst_trn_n leaves the flags
+    clip_clear_write(CLEAR_CLIP0 | CLEAR_CLIP1, "clear before the resets");
+    clip_status(2'b00, "before the resets");
+    clip_beat_check(clip_word(mon_set, 4'b0010, 55), 2'b01, "chain 0 before a trn reset");
+    @(negedge clk_fab);
+    rst_trn_n = 1'b0;
+    wait_fab(8);
+    clip_status(2'b01, "during a trn reset");
+    @(negedge clk_fab);
+    rst_trn_n = 1'b1;
+    wait_status(32'h0002_0000, 32'h0002_0000, 4000, "trn up after reset");
+    clip_status(2'b01, "after a trn reset");
+
+    // a clear in the first cycle after rst_trn_n is taken
+    @(negedge clk_fab);
+    rst_trn_n = 1'b0;
+    wait_fab(12);
+    ahb_release = 2;
+    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0);
+    ahb_run();
+    check_response(0, 1'b0, "EVENTS clear in the first cycle after a trn reset");
+    clip_status(2'b00, "after a clear in the first cycle after a trn reset");
+    wait_status(32'h0002_0000, 32'h0002_0000, 4000, "trn up after reset");
+
+    // rst_fab_n leaves the flags, and a STATUS read shows them from the first cycle after it
+    clip_beat_check(clip_word(mon_set, 4'b0100, 66), 2'b10, "chain 1 before a fab reset");
+    @(negedge clk_fab);
+    rst_fab_n = 1'b0;
+    clip_inject(clip_word(mon_set, 4'b0001, 44), 2, beat_index);
+    while (tx_index <= beat_index) @(negedge clk_tx);
+    wait_fab(8);
+    ahb_release = 3;
+    xfer_add(1'b1, ADDR_EVENTS, CLEAR_ALL);
+    xfer_add(1'b0, ADDR_STATUS, 32'h0);
+    ahb_run();
+    check_response(0, 1'b1, "EVENTS clear in the first cycle after a fab reset");
+    check_response(1, 1'b0, "STATUS read right after a fab reset");
+    status = xfer_rdata[1];
+    if (!status[18] || status[21:20] != 2'b11)
+      fail($sformatf("STATUS right after a fab reset: %s, expected sync and both clip flags", status_text(status)));
+    wait_status(32'h0007_0000, 32'h0003_0000, 20000, "sync end after fab reset");
+    clip_status(2'b11, "after sync");
+
+    // a clear in flight when rst_fab_n falls still clears its flags
+    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0 | CLEAR_CLIP1);
+    ahb_run();
+    check_response(0, 1'b0, "clear just before a fab reset");
+    #(xfer_end[0] + 0.2 * fab_period - $realtime);
+    rst_fab_n = 1'b0;
+    wait_fab(8);
+    @(negedge clk_fab);
+    rst_fab_n = 1'b1;
+    wait_status(32'h0007_0000, 32'h0003_0000, 20000, "sync end after fab reset");
+    clip_status(2'b00, "after a clear in flight at a fab reset");
+
+    // rst_tx_n clears both flags, and a clear in the first cycle after it is refused
+    clip_beat_check(clip_word(mon_set, 4'b0101, 88), 2'b11, "both chains before a tx reset");
+    @(negedge clk_tx);
+    rst_tx_n = 1'b0;
+    wait_tx(30);
+    ahb_release = 1;
+    xfer_add(1'b1, ADDR_EVENTS, CLEAR_ALL);
+    xfer_add(1'b0, ADDR_STATUS, 32'h0);
+    ahb_run();
+    check_response(0, 1'b1, "EVENTS clear in the first cycle after a tx reset");
+    if (xfer_rdata[1][21:20] != 2'b00)
+      fail($sformatf("STATUS right after a tx reset: %s, expected both clip flags low", status_text(xfer_rdata[1])));
+    wait_status(32'h0001_0000, 32'h0001_0000, 4000, "tx up after reset");
+    resume_check("after a tx reset with both clip flags set");
+    lost_count = 0;
+    clip_status(2'b00, "after a tx reset");
+
+    // a clear cancelled by rst_tx_n leaves the channel free for the next one
+    clip_beat_check(clip_word(mon_set, 4'b0001, 99), 2'b01, "chain 0 before a clear and a tx reset");
+    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0);
+    ahb_run();
+    check_response(0, 1'b0, "clear just before a tx reset");
+    #(xfer_end[0] + 0.1 * fab_period - $realtime);
+    rst_tx_n = 1'b0;
+    wait_tx(20);
+    rst_tx_n = 1'b1;
+    wait_status(32'h0001_0000, 32'h0001_0000, 4000, "tx up after reset");
+    resume_check("after a tx reset with a clear in flight");
+    lost_count = 0;
+    clip_status(2'b00, "after a tx reset with a clear in flight");
+    clip_beat_check(clip_word(mon_set, 4'b1000, 11), 2'b10, "chain 1 after a cancelled clear");
+    clip_clear_write(CLEAR_CLIP1, "clear after a cancelled one");
+    clip_status(2'b00, "after a clear that follows a cancelled one");
+  endtask
+
   // MAIN
   initial begin
     bench_ready = 1'b0;
@@ -2544,6 +3116,21 @@
     check_set = -1;
     for (int s = 0; s < 10; s++) set_original[s] = 1'b0;
     for (int i = 0; i < 244; i++) weights[i] = 0;
+    for (int c = 0; c < 2; c++) begin
+      clip_expect[c] = 0;
+      clip_change[c] = 0.0;
+      clip_edge[c] = -1.0;
+      clip_unsure_edge[c] = -1.0;
+      clip_beats[c] = 0;
+    end
+    clip_judged = 0;
+    clear_end.delete();
+    clear_chains.delete();
+    inject_words.delete();
+    tx_rise_time = 0.0;
+    tx_fall_time = 0.0;
+    tx_half = tx_period / 2.0;
+    fab_fall_time = 0.0;
 
     read_cases_common();
     $display("note: run %s, clk_tx %0.4f ns, cases from %s", test_name, tx_period, case_dir);
@@ -2551,7 +3138,7 @@
     ahb_start = 1'b0;
     bench_ready = 1'b1;
     if (!(test_name inside {"workload", "set_switch", "capture_train", "ahb", "conflicts", "reset_tx", "reset_trn",
-                             "reset_fab", "phase", "fullscale", "test_mode"})) fatal($sformatf("unknown run %s", test_name));
+                             "reset_fab", "phase", "fullscale", "test_mode", "clip"})) fatal($sformatf("unknown run %s", test_name));
   end
 
   // One process per run keeps each generated process small
@@ -2642,5 +3229,13 @@
       finish_bench();
     end
   end
+
+  initial begin
+    #1 wait (bench_ready);
+    if (test_name == "clip") begin
+      run_clip();
+      finish_bench();
+    end
+  end
 
 endmodule
