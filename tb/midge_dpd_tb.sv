`timescale 1ns / 1ps

module midge_dpd_tb;
  import dpd_reference_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_EVENTS = 16'h0008;
  localparam logic [15:0] ADDR_SET_SELECT = 16'h000C;
  localparam logic [15:0] ADDR_CAPTURE = 16'h0010;
  localparam logic [15:0] ADDR_LOOP_DELAY = 16'h0014;
  localparam logic [15:0] ADDR_TRAIN = 16'h0018;
  localparam logic [15:0] COEFF_BASE = 16'h1000;
  localparam logic [15:0] WEIGHT_BASE = 16'h2000;
  localparam logic [15:0] CAPTURE_BASE = 16'h4000;
  localparam logic [31:0] ID_VALUE = 32'h4D44_0102;

  localparam int TRAIN_SHIFT = 2;       // learning-rate shift k of the training case, passes = 1
  localparam int TRN_SWEEP_STEPS = 24;  // trn reset offsets per window read sweep, after the first
  localparam int TRN_SWEEP_LEAD = 20;   // first offset, in clk_trn cycles before the end of an undisturbed read
  localparam int TRN_SWEEP_WEIGHT = 37;  // a W1 weight, so its read walks the ring
  localparam int TEST_TX_PULSES = 3;    // clk_tx pulses per trigger loaded by the test_mode run
  localparam int TEST_TRN_PULSES = 4;
  localparam int TEST_TRIGGERS = 12;    // 36 clk_tx pulses, six whole frames
  localparam real SHIFT_PERIOD = 10.0;

  localparam int EVENT_CAPTURE_DONE = 0;
  localparam int EVENT_CAPTURE_FAILED = 1;
  localparam int EVENT_TRAIN_DONE = 2;
  localparam int EVENT_TRAIN_FAILED = 3;
  localparam int EVENT_SWITCH_DONE = 4;
  localparam int EVENT_SWITCH_FAILED = 5;

  // EVENTS bits that send CLEAR, and STATUS bits of the flags
  localparam logic [31:0] CLEAR_DROP = 32'h0008_0000;
  localparam logic [31:0] CLEAR_CLIP0 = 32'h0010_0000;
  localparam logic [31:0] CLEAR_CLIP1 = 32'h0020_0000;
  localparam logic [31:0] CLEAR_ALL = 32'h0038_0000;
  localparam int CLIP_DC = 12000;       // DC term of the clip sets, so an output clamps past 32767 - 12000 at its input
  localparam int CLIP_TRIALS = 36;      // writes of the collision sweep

  localparam int CAPTURE_IDLE = 0;
  localparam int CAPTURE_FILLING = 1;
  localparam int CAPTURE_FULL = 2;
  localparam int CAPTURE_TRAINING = 3;

  // STREAM SOURCES
  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_STIMULUS = 1;
  localparam int SOURCE_TRAIN = 2;
  localparam int SOURCE_CHECK = 3;
  localparam int SOURCE_SCALE = 4;
  localparam int SOURCE_CLIP = 5;
  localparam int TAG_RESET = -2;
  localparam int TAG_NONE = -1;

  // PORTS
  logic clk_tx;
  logic clk_trn;
  logic clk_fab;
  logic clk_shift;
  logic rst_tx_n;
  logic rst_trn_n;
  logic rst_fab_n;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic [31:0] obs_tdata;
  logic obs_tuser;
  logic obs_tvalid;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic test_mode;
  logic test_se;
  logic [15:0] test_si;
  logic [15:0] test_so;
  logic test_tx_trigger;
  logic test_trn_trigger;

  midge_dpd dut (
    .clk_tx(clk_tx),
    .clk_trn(clk_trn),
    .clk_shift(clk_shift),
    .rst_tx_n(rst_tx_n),
    .rst_trn_n(rst_trn_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .obs_tdata(obs_tdata),
    .obs_tuser(obs_tuser),
    .obs_tvalid(obs_tvalid),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .test_se(test_se),
    .test_si(test_si),
    .test_so(test_so),
    .test_tx_trigger(test_tx_trigger),
    .test_trn_trigger(test_trn_trigger)
  );

  // The block is the only slave on this bus
  assign ahb_hready = ahb_hreadyout;

  // RUN STATE
  string test_name;
  string case_dir;
  real tx_period;
  real trn_period;
  real fab_period;
  real watchdog_ns;
  int random_state;

  // CASE FILES
  logic [63:0] stimulus_words [4096];
  logic [63:0] expect_words [10 * 4096];
  logic [63:0] file_words [4096];
  logic [63:0] train_stimulus_words [640];
  logic [63:0] train_expect_words [640];
  logic [31:0] train_obs_words [1280];
  logic [15:0] train_init_words [244];
  logic [63:0] capture_image_words [64 * 768];
  logic [15:0] train_weight_words [64 * 244];
  logic [63:0] train_coeff_words [64 * 36];
  logic [63:0] check_stimulus_words [128];
  logic [63:0] train_check_words [64 * 128];
  logic [63:0] image_pairs [512];
  logic [31:0] image_obs [2][256];
  logic [63:0] old_pairs [512];
  logic set_original [10];           // set content still that of coeff_image.hex
  int check_block;                   // training case block whose set is loaded as check_set
  int check_set;

  // STREAM DRIVER (clk_tx, negative edge)
  longint tx_index;                  // index of the next rising edge
  logic stream_on;
  int stream_source;
  int stream_position;
  int stream_end;
  longint next_send;
  longint glitch_at;
  logic [63:0] scale_words [64];
  int stream_random_state;
  logic valid_hold;                  // s_axis_tvalid high in every cycle

  // SENT SAMPLES
  longint sent_index [$];
  logic [63:0] sent_data [$];
  int sent_tag [$];
  int sent_epoch [$];
  logic sent_drop [$];                // must never give an output

  // OUTPUT MONITOR
  logic monitor_on;
  int latency;
  int mon_set;
  int mon_next;
  int switch_count;
  longint switch_output [$];
  int outputs_seen;
  int lost_count;
  int file_checked;
  logic [63:0] history [4];
  int history_tag [4];
  int tx_epoch;
  int history_epoch;
  logic hold_check;
  logic [63:0] last_output;
  int tx_reset_request;              // clk_tx cycles of a reset that the clk_tx process drives
  longint tx_release_index;
  logic rst_tx_previous;
  longint first_output_index;
  longint last_output_index;
  int rate_outputs;
  int beat_count;                    // m_axis_tvalid rising edges while valid_hold is set
  logic beat_last;

  // OUTPUT LOG (for captures)
  longint log_index [$];
  logic [63:0] log_data [$];
  int log_tag [$];
  logic log_on;

  // OBSERVATION DRIVER
  logic obs_on;
  int obs_delay;
  int obs_order;                     // 0: chain 0 first, 1: alternate by sample
  int obs_overwrite_after;           // outputs until a frame with chain 0 twice and no chain 1
  longint obs_overwrite_index;
  longint obs_when [$];
  logic [31:0] obs_word [$];
  logic obs_chain [$];

  // CLIP FLAGS AS EXPECTED
  int clip_expect [2];               // 0, 1, or -1 while either value is allowed
  real clip_change [2];              // when the expected flag last changed in clk_tx
  real clip_edge [2];                // clk_tx edge that ended the last clamped beat
  real clip_unsure_edge [2];         // edge that ended the last beat not judged
  int clip_beats [2];
  int clip_judged;                   // STATUS reads whose clip flags were compared
  real clear_end [$];                // end of the OKAY cycle of each accepted clear
  logic [1:0] clear_chains [$];
  logic [63:0] inject_words [int];   // words of the clip source by stream position
  real tx_rise_time;
  real tx_fall_time;
  real tx_half;
  real fab_fall_time;

  // AHB TRANSFER LIST
  int xfer_count;
  logic [15:0] xfer_addr [16];
  logic xfer_write [16];
  logic [2:0] xfer_size [16];
  logic [31:0] xfer_wdata [16];
  logic xfer_error [16];
  logic [31:0] xfer_rdata [16];
  int xfer_waits [16];
  logic xfer_select [16];
  logic [1:0] xfer_trans [16];
  real xfer_address_end [16];        // end of the address phase
  real xfer_end [16];                // end of the last data phase cycle
  int ahb_release;                   // reset released with the first address phase: 1 tx, 2 trn, 3 fab
  logic ahb_start;
  logic bench_ready = 1'b0;

  // REPORTING
  function automatic void fail(string message);
    bench_log::fail(message);
  endfunction

  task automatic finish_bench();
    $display("note: clip flags compared %0d times in STATUS reads, %0d and %0d clamped beats on chains 0 and 1",
             clip_judged, clip_beats[0], clip_beats[1]);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d error(s) in %s, first: %s", bench_log::errors, test_name, bench_log::first_error);
    end
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_bench();
  endtask

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17 & 32'h7FFF);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int stream_random();
    stream_random_state = stream_random_state ^ (stream_random_state << 13);
    stream_random_state = stream_random_state ^ (stream_random_state >>> 17 & 32'h7FFF);
    stream_random_state = stream_random_state ^ (stream_random_state << 5);
    return stream_random_state;
  endfunction

  // CLOCKS
  initial begin
    clk_tx = 1'b0;
    if (!$value$plusargs("period_ns=%f", tx_period)) tx_period = 0.8138;
    #0.117;
    forever #(tx_period / 2.0) clk_tx = ~clk_tx;
  end

  initial begin
    clk_trn = 1'b0;
    trn_period = 1.0172;
    #0.391;
    forever #(trn_period / 2.0) clk_trn = ~clk_trn;
  end

  initial begin
    clk_fab = 1'b0;
    fab_period = 2.5;
    #0.853;
    forever #(fab_period / 2.0) clk_fab = ~clk_fab;
  end

  // clk_shift runs at its own period while shift_clock_on is set, which changes only in the low phase
  logic shift_phase;
  logic shift_clock_on;

  initial begin
    shift_phase = 1'b0;
    forever #(SHIFT_PERIOD / 2) shift_phase = ~shift_phase;
  end

  assign clk_shift = shift_phase & shift_clock_on;

  always @(posedge clk_tx) tx_rise_time = $realtime;
  always @(negedge clk_fab) fab_fall_time = $realtime;

  // WATCHDOG
  initial begin
    watchdog_ns = 400000.0;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("ERROR watchdog: run %s still going at %0t ps", test_name, $time);
        $display("BENCH FAIL watchdog expired in %s", test_name);
        $finish;
      end
    end
  end

  // SAMPLE SOURCES
  function automatic logic [63:0] random_word(int amplitude);
    logic [63:0] word;
    for (int f = 0; f < 4; f++) word[16 * f +: 16] = 16'(int'(model::sat(longint'(stream_random() % amplitude), 16)));
    return word;
  endfunction

  function automatic logic [63:0] source_word(int source, int position);
    case (source)
      SOURCE_STIMULUS: return stimulus_words[position];
      SOURCE_TRAIN: return train_stimulus_words[position];
      SOURCE_CHECK: return check_stimulus_words[position];
      SOURCE_SCALE: return scale_words[position % 64];
      SOURCE_CLIP: return inject_words.exists(position) ? inject_words[position] : random_word(20000);
      default: return random_word(20000);
    endcase
  endfunction

  function automatic int source_tag(int source, int position);
    if (source == SOURCE_RANDOM || source == SOURCE_SCALE || source == SOURCE_CLIP) return TAG_NONE;
    return 10000 * source + position;
  endfunction

  // Observation of one chain for a transmitted pair (a mild compression with a chain offset).
  function automatic logic [31:0] observe(logic [63:0] word, int chain);
    int value_i;
    int value_q;
    int obs_i;
    int obs_q;
    value_i = model::field16(word, 2 * chain);
    value_q = model::field16(word, 2 * chain + 1);
    obs_i = int'(model::sat(longint'((value_i * 7) / 8 + (value_q >>> 5) + 311 - 97 * chain), 16));
    obs_q = int'(model::sat(longint'((value_q * 7) / 8 - (value_i >>> 6) - 205 + 53 * chain), 16));
    return {16'(obs_q), 16'(obs_i)};
  endfunction

  // EXPECTED OUTPUT FROM CASE FILES
  function automatic logic file_expect(int tag, int set, output logic [63:0] word);
    int source;
    int position;
    word = '0;
    if (tag < 0) return 1'b0;
    source = tag / 10000;
    position = tag % 10000;
    if (source == SOURCE_STIMULUS && set_original[set]) begin
      word = expect_words[4096 * set + position];
      return 1'b1;
    end
    if (source == SOURCE_TRAIN && set == 1 && set_original[1]) begin
      word = train_expect_words[position];
      return 1'b1;
    end
    if (source == SOURCE_CHECK && set == check_set && check_block >= 0) begin
      word = train_check_words[128 * check_block + position];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A case file holds outputs for a history of consecutive samples of its own source from zeros.
  function automatic logic history_clean(int tag);
    int position;
    position = tag % 10000;
    for (int k = 1; k < 4; k++) begin
      if (position - k >= 0 && history_tag[k] != tag - k) return 1'b0;
      if (position - k < 0 && history_tag[k] != TAG_RESET) return 1'b0;
    end
    return 1'b1;
  endfunction

  // CLIP FLAGS AS EXPECTED
  // A clamped beat sets its chain's flag at the clk_tx edge that ends the beat.
  function automatic void clip_beat(logic [1:0] clipped, logic [1:0] known);
    real edge_time;
    if (!rst_tx_n) return;
    edge_time = $realtime + tx_half;
    for (int c = 0; c < 2; c++) begin
      if (!known[c]) begin
        clip_unsure_edge[c] = edge_time;
        if (clip_expect[c] == 0) begin
          clip_expect[c] = -1;
          clip_change[c] = edge_time;
        end
      end else if (clipped[c]) begin
        clip_edge[c] = edge_time;
        clip_beats[c]++;
        if (clip_expect[c] != 1) begin
          clip_expect[c] = 1;
          clip_change[c] = edge_time;
        end
      end
    end
  endfunction

  // The synchronized tx reset clears both flags within a few cycles, and cancels a CLEAR on the channel.
  function automatic void clip_reset();
    for (int c = 0; c < 2; c++) begin
      clip_expect[c] = 0;
      clip_change[c] = $realtime + 8.0 * tx_half;
      clip_edge[c] = -1.0;
      clip_unsure_edge[c] = -1.0;
    end
    clear_end.delete();
    clear_chains.delete();
  endfunction

  function automatic void clip_clear(real okay_end, logic [1:0] chains);
    clear_end.push_back(okay_end);
    clear_chains.push_back(chains);
  endfunction

  function automatic logic clip_pending(int chain);
    foreach (clear_chains[i]) if (clear_chains[i][chain]) return 1'b1;
    return 1'b0;
  endfunction

  // A clear is taken at a clk_tx edge after the start of its OKAY cycle and at most three cycles after its end.
  // A clamped beat that ended by the start of the OKAY cycle is therefore cleared, one that ends more than two
  // cycles after its end always keeps the flag set, and in between either is allowed.
  function automatic void clip_resolve();
    real start;
    real period;
    logic [1:0] chains;
    period = 2.0 * tx_half;
    while (clear_end.size() > 0 && $realtime > clear_end[0] + 3.0 * period) begin
      start = clear_end.pop_front();
      chains = clear_chains.pop_front();
      for (int c = 0; c < 2; c++) begin
        if (!chains[c]) continue;
        if (clip_edge[c] > start + 2.0 * period + 0.001) clip_expect[c] = 1;
        else if (clip_edge[c] > start - fab_period || clip_unsure_edge[c] > start - fab_period) clip_expect[c] = -1;
        else clip_expect[c] = 0;
        clip_change[c] = clip_edge[c] > start + 3.0 * period ? clip_edge[c] : start + 3.0 * period;
      end
    end
  endfunction

  // Every STATUS read checks the clip flags once the expected value has held for two clk_fab cycles before the
  // read's address phase. Where either value was allowed, the value read is taken as the flag from then on.
  function automatic void clip_judge(logic [31:0] status, real address_end, string what);
    for (int c = 0; c < 2; c++) begin
      if (test_mode || clip_pending(c)) continue;
      if (address_end - fab_period - clip_change[c] < 2.0 * fab_period) continue;
      if (clip_expect[c] < 0) begin
        clip_expect[c] = int'(status[20 + c]);
        continue;
      end
      clip_judged++;
      if (status[20 + c] !== clip_expect[c][0])
        fail($sformatf("%s: chain %0d clip flag reads %b, expected %0d (%0d clamped beats, last change %0.1f ns)",
                       what, c, status[20 + c], clip_expect[c], clip_beats[c], clip_change[c]));
    end
  endfunction

  // OUTPUT MONITOR
  function automatic void schedule_obs(longint index, logic [63:0] word, int tag);
    logic [31:0] value [2];
    int first;
    if (tag >= 0 && tag / 10000 == SOURCE_TRAIN) begin
      value[0] = train_obs_words[2 * (tag % 10000)];
      value[1] = train_obs_words[2 * (tag % 10000) + 1];
    end else begin
      value[0] = observe(word, 0);
      value[1] = observe(word, 1);
    end
    first = (obs_order == 1) ? int'(index[0]) : 0;
    if (obs_overwrite_after > 0) begin
      obs_overwrite_after--;
      if (obs_overwrite_after == 0) begin
        obs_overwrite_index = index;
        obs_when.push_back(index + 6 * obs_delay + 1);
        obs_word.push_back(~value[0]);
        obs_chain.push_back(1'b0);
        obs_when.push_back(index + 6 * obs_delay + 4);
        obs_word.push_back(value[0]);
        obs_chain.push_back(1'b0);
        return;
      end
    end
    obs_when.push_back(index + 6 * obs_delay + 1);
    obs_word.push_back(value[first]);
    obs_chain.push_back(first[0]);
    obs_when.push_back(index + 6 * obs_delay + 4);
    obs_word.push_back(value[1 - first]);
    obs_chain.push_back(~first[0]);
  endfunction

  function automatic void take_output(longint index, logic [63:0] word);
    logic [63:0] data;
    logic [63:0] expected;
    logic [63:0] expected_next;
    logic [63:0] from_file;
    int tag;
    int epoch;
    logic drop;
    logic match_set;
    logic match_next;
    logic [1:0] clip_set;
    logic [1:0] clip_next;
    int used_set;

    outputs_seen++;
    if (first_output_index < 0) first_output_index = index;
    last_output_index = index;
    rate_outputs++;

    // find the sample LATENCY cycles back
    while (sent_index.size() > 0 && latency >= 0 && sent_index[0] < index - latency) begin
      if (!sent_drop[0]) lost_count++;
      void'(sent_index.pop_front());
      void'(sent_data.pop_front());
      void'(sent_tag.pop_front());
      void'(sent_epoch.pop_front());
      void'(sent_drop.pop_front());
    end
    if (sent_index.size() == 0) begin
      fail($sformatf("m_axis_tvalid at cycle %0d with no sample sent %0d cycles before", index, latency));
      clip_beat(2'b00, 2'b00);
      return;
    end
    if (latency < 0) begin
      latency = int'(index - sent_index[0]);
      $display("note: latency %0d clk_tx cycles (first output at cycle %0d)", latency, index);
      if (latency > 32) fail($sformatf("latency %0d cycles exceeds 32", latency));
    end
    if (sent_index[0] != index - latency) begin
      fail($sformatf("m_axis_tvalid at cycle %0d: no sample was sent at cycle %0d (latency %0d), next sent at %0d",
                     index, index - latency, latency, sent_index[0]));
      clip_beat(2'b00, 2'b00);
      return;
    end
    data = sent_data.pop_front();
    tag = sent_tag.pop_front();
    epoch = sent_epoch.pop_front();
    drop = sent_drop.pop_front();
    void'(sent_index.pop_front());
    if (drop) fail($sformatf("sample sent at cycle %0d gave an output, but the block had to drop it", index - latency));

    // delay line, cleared by a tx reset
    if (epoch != history_epoch) begin
      for (int k = 0; k < 4; k++) begin
        history[k] = '0;
        history_tag[k] = TAG_RESET;
      end
      history_epoch = epoch;
    end
    for (int k = 3; k > 0; k--) begin
      history[k] = history[k - 1];
      history_tag[k] = history_tag[k - 1];
    end
    history[0] = data;
    history_tag[0] = tag;

    // one set per sample
    expected = model::infer(mon_set, history[0], history[1], history[2], history[3]);
    clip_set = model::clipped;
    match_set = (word === expected);
    match_next = 1'b0;
    expected_next = '0;
    clip_next = 2'b00;
    if (mon_next >= 0) begin
      expected_next = model::infer(mon_next, history[0], history[1], history[2], history[3]);
      clip_next = model::clipped;
      match_next = (word === expected_next);
    end

    // clamps of the set that explains the word; a chain on which two matching sets disagree is not judged
    if (match_set && match_next) clip_beat(clip_set & clip_next, ~(clip_set ^ clip_next));
    else if (match_set) clip_beat(clip_set, 2'b11);
    else if (match_next) clip_beat(clip_next, 2'b11);
    else clip_beat(2'b00, 2'b00);
    used_set = mon_set;
    if (!match_set && match_next) begin
      switch_count++;
      switch_output.push_back(index);
      $display("note: set %0d -> %0d at output cycle %0d", mon_set, mon_next, index);
      mon_set = mon_next;
      mon_next = -1;
      used_set = mon_set;
    end else if (!match_set) begin
      if (mon_next >= 0) begin
        fail($sformatf("output at cycle %0d (input %h): got %h, set %0d gives %h, set %0d gives %h",
                       index, data, word, mon_set, expected, mon_next, expected_next));
      end else begin
        fail($sformatf("output at cycle %0d (input %h): got %h, expected %h with set %0d",
                       index, data, word, expected, mon_set));
      end
    end

    // model case files
    if (history_clean(tag) && file_expect(tag, used_set, from_file)) begin
      file_checked++;
      if (from_file !== word) begin
        fail($sformatf("output at cycle %0d (case sample %0d, set %0d): got %h, case file %h",
                       index, tag % 10000, used_set, word, from_file));
      end
    end

    if (log_on) begin
      log_index.push_back(index);
      log_data.push_back(word);
      log_tag.push_back(tag);
    end
    if (obs_on) schedule_obs(index, word, tag);
    last_output = word;
  endfunction

  // CLK_TX PROCESS
  // Idle until the main process has set every variable, since gate-level runs start them at random values
  always @(negedge clk_tx) begin
    if (bench_ready) begin
      tx_step();
    end
  end

  task automatic tx_step();
    logic [63:0] word;
    logic in_reset;
    tx_index = tx_index + 1;
    tx_half = $realtime - tx_rise_time;
    tx_fall_time = $realtime;

    // east stream
    if (valid_hold) begin
      if (m_axis_tvalid === 1'b1 && beat_last !== 1'b1) beat_count++;
      beat_last = m_axis_tvalid;
    end
    if (monitor_on) begin
      if (m_axis_tvalid === 1'b1) begin
        take_output(tx_index, m_axis_tdata);
      end else if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid unknown at cycle %0d", tx_index));
      end else if (hold_check && m_axis_tdata !== last_output) begin
        fail($sformatf("m_axis_tdata changed to %h without tvalid at cycle %0d (last beat %h)", m_axis_tdata,
                       tx_index, last_output));
        last_output = m_axis_tdata;
      end
    end else if (m_axis_tvalid !== 1'b0) begin
      clip_beat(2'b00, 2'b00);
    end

    // tx reset driven from this process, released together with a sample in the first cycle after it
    if (tx_reset_request > 0) begin
      rst_tx_n = 1'b0;
      tx_reset_request--;
      if (tx_reset_request == 0) begin
        rst_tx_n = 1'b1;
        if (stream_on) next_send = tx_index;
      end
    end

    // tx reset edges, from whichever process drives them
    if (!rst_tx_n && rst_tx_previous) begin
      tx_epoch++;
      hold_check = 1'b0;
      clip_reset();
    end
    if (rst_tx_n && !rst_tx_previous) tx_release_index = tx_index;
    rst_tx_previous = rst_tx_n;

    // the synchronized reset has cleared the east register a few cycles after the port reset ends
    if (monitor_on && tx_index == tx_release_index + 4) begin
      if (m_axis_tdata !== 64'h0) fail($sformatf("m_axis_tdata %h after a tx reset, expected zero", m_axis_tdata));
      last_output = 64'h0;
      hold_check = 1'b1;
    end

    // west stream
    in_reset = !rst_tx_n || tx_index <= tx_release_index + 2;
    s_axis_tvalid = valid_hold;
    s_axis_tdata = random_word(32768);
    if (stream_on && tx_index == next_send) begin
      word = source_word(stream_source, stream_position);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = word;
      sent_index.push_back(tx_index);
      sent_data.push_back(word);
      sent_tag.push_back(source_tag(stream_source, stream_position));
      sent_epoch.push_back(tx_epoch);
      sent_drop.push_back(in_reset);
      stream_position++;
      next_send = next_send + 6;
      if (stream_position >= stream_end) stream_on = 1'b0;
    end else if (tx_index == glitch_at) begin
      word = random_word(30000);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = word;
      sent_index.push_back(tx_index);
      sent_data.push_back(word);
      sent_tag.push_back(TAG_NONE);
      sent_epoch.push_back(tx_epoch);
      sent_drop.push_back(1'b1);
    end

    // observation stream
    obs_tvalid = 1'b0;
    obs_tuser = stream_random_state[3];
    obs_tdata = 32'(stream_random());
    while (obs_when.size() > 0 && obs_when[0] < tx_index) begin
      fail("observation sample scheduled in the past");
      void'(obs_when.pop_front());
      void'(obs_word.pop_front());
      void'(obs_chain.pop_front());
    end
    if (obs_when.size() > 0 && obs_when[0] == tx_index) begin
      obs_tvalid = 1'b1;
      obs_tdata = obs_word.pop_front();
      obs_tuser = obs_chain.pop_front();
      void'(obs_when.pop_front());
    end

    clip_resolve();
  endtask

  // AHB MASTER
  // Drives at the falling edge of clk_fab and samples shortly before the rising edge, with the address phase of
  // the next transfer overlapping the data phase of the current one.
  task automatic ahb_execute();
    int address_item;
    int data_item;
    int wait_cycles;
    logic ready;
    logic response;
    logic error_first;
    address_item = 0;
    data_item = -1;
    wait_cycles = 0;
    error_first = 1'b0;
    while (address_item < xfer_count || data_item >= 0) begin
      @(negedge clk_fab);
      if (address_item < xfer_count) begin
        ahb_hsel = xfer_select[address_item];
        ahb_htrans = xfer_trans[address_item];
        ahb_haddr = xfer_addr[address_item];
        ahb_hwrite = xfer_write[address_item];
        ahb_hsize = xfer_size[address_item];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = 16'(next_random());
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
      end
      if (data_item >= 0 && xfer_write[data_item]) ahb_hwdata = xfer_wdata[data_item];
      else if (data_item < 0) ahb_hwdata = 32'(next_random());
      if (ahb_release == 1) rst_tx_n = 1'b1;
      if (ahb_release == 2) rst_trn_n = 1'b1;
      if (ahb_release == 3) rst_fab_n = 1'b1;
      ahb_release = 0;
      #(fab_period * 0.4);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      if (ready !== 1'b0 && ready !== 1'b1) fatal("ahb_hreadyout unknown");
      if (data_item < 0) begin
        if (!ready) fail("ahb_hreadyout low with no transfer in its data phase");
        if (response) fail("ahb_hresp high with no transfer in its data phase");
        if (ready) begin
          xfer_address_end[address_item] = $realtime + 0.1 * fab_period;
          data_item = address_item;
          address_item++;
        end
      end else if (!ready) begin
        wait_cycles++;
        if (response) error_first = 1'b1;
        else if (error_first) fail($sformatf("ahb_hresp fell during the ERROR response at %h", xfer_addr[data_item]));
        if (wait_cycles > 4000) fatal($sformatf("AHB transfer at %h never completed", xfer_addr[data_item]));
      end else begin
        xfer_error[data_item] = response;
        xfer_rdata[data_item] = ahb_hrdata;
        xfer_waits[data_item] = wait_cycles;
        xfer_end[data_item] = $realtime + 0.1 * fab_period;
        if (!response && xfer_write[data_item] && xfer_select[data_item] && xfer_trans[data_item] == 2'b10
            && xfer_size[data_item] == 3'd2 && xfer_addr[data_item] == ADDR_EVENTS && xfer_wdata[data_item][21:20] != 2'b00)
          clip_clear(xfer_end[data_item], xfer_wdata[data_item][21:20]);
        if (response && !error_first) fail($sformatf("one-cycle ERROR response at %h", xfer_addr[data_item]));
        if (!response && error_first) fail($sformatf("OKAY after an ERROR first cycle at %h", xfer_addr[data_item]));
        wait_cycles = 0;
        error_first = 1'b0;
        if (address_item < xfer_count) begin
          xfer_address_end[address_item] = $realtime + 0.1 * fab_period;
          data_item = address_item;
          address_item++;
        end else begin
          data_item = -1;
        end
      end
    end
    xfer_count = 0;
  endtask

  // Transfers run in their own process, so that each caller inlines only this handshake.
  task automatic ahb_run();
    ahb_start = 1'b1;
    wait (ahb_start == 1'b0);
  endtask

  initial begin
    #1 wait (bench_ready);
    forever begin
      wait (ahb_start == 1'b1);
      ahb_execute();
      ahb_start = 1'b0;
    end
  end

  function automatic void xfer_add(logic write, logic [15:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    xfer_addr[xfer_count] = address;
    xfer_write[xfer_count] = write;
    xfer_wdata[xfer_count] = data;
    xfer_size[xfer_count] = size;
    xfer_error[xfer_count] = 1'b0;
    xfer_rdata[xfer_count] = '0;
    xfer_select[xfer_count] = 1'b1;
    xfer_trans[xfer_count] = 2'b10;
    xfer_waits[xfer_count] = 0;
    xfer_count++;
  endfunction

  // A transfer that the slave must ignore (not selected, or IDLE or BUSY).
  function automatic void xfer_add_ignored(logic select, logic [1:0] trans, logic write, logic [15:0] address,
                                          logic [31:0] data);
    xfer_add(write, address, data);
    xfer_select[xfer_count - 1] = select;
    xfer_trans[xfer_count - 1] = trans;
  endfunction

  function automatic void check_response(int item, logic expect_error, string what);
    bench_log::response(xfer_error[item], expect_error, xfer_write[item], xfer_addr[item], what);
  endfunction

  task automatic ahb_write(logic [15:0] address, logic [31:0] data, logic expect_error, string what);
    xfer_add(1'b1, address, data);
    ahb_run();
    check_response(0, expect_error, what);
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data, input logic expect_error, input string what);
    xfer_add(1'b0, address, 32'h0);
    ahb_run();
    check_response(0, expect_error, what);
    data = xfer_rdata[0];
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(address, data, 1'b0, what);
    bench_log::value(data, value, mask, address, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status, 1'b0, "STATUS read");
    clip_judge(status, xfer_address_end[0], "STATUS read");
  endtask

  function automatic string status_text(logic [31:0] status);
    return bench_log::status_text(status);
  endfunction

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, real limit_ns, string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      read_status(status);
      if ((status & mask) == value) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS %h (%s) after %0.0f ns", what, status, status_text(status), limit_ns));
        break;
      end
    end
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    read_status(status);
    bench_log::status(status, mask, value, what);
  endtask

  // Waits until one of the events in mask is set and returns EVENTS.
  task automatic wait_events(logic [31:0] mask, real limit_ns, string what, output logic [31:0] events);
    real start;
    start = $realtime;
    forever begin
      ahb_read(ADDR_EVENTS, events, 1'b0, "EVENTS read");
      if ((events & mask) != 0) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: EVENTS %h after %0.0f ns", what, events, limit_ns));
        break;
      end
    end
  endtask

  task automatic clear_events(logic [31:0] mask);
    ahb_write(ADDR_EVENTS, mask, 1'b0, "EVENTS clear");
  endtask

  // WAITS
  task automatic wait_tx(int cycles);
    repeat (cycles) @(negedge clk_tx);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(negedge clk_fab);
  endtask

  task automatic wait_outputs(int count, string what);
    int target;
    longint start;
    target = outputs_seen + count;
    start = tx_index;
    while (outputs_seen < target) begin
      @(negedge clk_tx);
      if (tx_index - start > 6 * count + 400) begin
        fail($sformatf("%s: %0d of %0d outputs in %0d cycles", what, count - (target - outputs_seen), count,
                       tx_index - start));
        break;
      end
    end
  endtask

  task automatic wait_stream_done();
    while (stream_on) @(negedge clk_tx);
    wait_tx(latency > 0 ? latency + 12 : 60);
  endtask

  // STREAM CONTROL
  task automatic stream_start(int source, int first, int count, int delay = 6);
    @(negedge clk_tx);
    stream_source = source;
    stream_position = first;
    stream_end = first + count;
    next_send = tx_index + delay;
    stream_on = 1'b1;
  endtask

  task automatic stream_stop();
    @(negedge clk_tx);
    stream_on = 1'b0;
  endtask

  task automatic expect_no_loss(string what);
    if (lost_count != 0) fail($sformatf("%s: %0d sample(s) sent in phase gave no output", what, lost_count));
    lost_count = 0;
  endtask

  // SETS
  task automatic load_set(int set);
    logic [63:0] word;
    for (int r = 0; r < 6; r++) begin
      for (int m = 0; m < 6; m++) begin
        word = coeff_image[6 * (6 * set + r) + m];
        xfer_add(1'b1, COEFF_BASE + 16'(64 * (6 * set + r) + 8 * m), word[31:0]);
        xfer_add(1'b1, COEFF_BASE + 16'(64 * (6 * set + r) + 8 * m + 4), word[63:32]);
        ahb_run();
        check_response(0, 1'b0, $sformatf("coefficient load of set %0d", set));
        check_response(1, 1'b0, $sformatf("coefficient load of set %0d", set));
      end
    end
  endtask

  // Switches the active set and waits until the stream shows it.
  task automatic select_set(int set, logic streaming);
    if (streaming && set != mon_set) mon_next = set;
    if (!streaming) mon_set = set;
    ahb_write(ADDR_SET_SELECT, 32'(set), 1'b0, $sformatf("SET_SELECT %0d", set));
    finish_switch(set, streaming);
  endtask

  // Waits for the end of an accepted switch.
  task automatic finish_switch(int set, logic streaming);
    logic [31:0] events;
    logic [31:0] status;
    wait_events(32'h1 << EVENT_SWITCH_DONE | 32'h1 << EVENT_SWITCH_FAILED, 2000, "switch done", events);
    if (events[EVENT_SWITCH_FAILED]) fail($sformatf("switch to set %0d failed (EVENTS %h)", set, events));
    clear_events(32'h1 << EVENT_SWITCH_DONE);
    read_status(status);
    if (status[3:0] != 4'(set) || status[8]) fail($sformatf("after switch to %0d: STATUS %s", set, status_text(status)));
    expect_read(ADDR_SET_SELECT, 32'(set), 32'hFFFF_FFFF, "SET_SELECT read after switch");
    if (streaming) begin
      wait_outputs(8, "outputs after switch");
      if (mon_next >= 0) fail($sformatf("switch to set %0d not seen on m_axis", set));
      mon_next = -1;
    end
  endtask

  task automatic load_weights_from_file();
    for (int i = 0; i < 244; i++) begin
      weights[i] = int'($signed(train_init_words[i]));
      xfer_add(1'b1, WEIGHT_BASE + 16'(4 * i), {16'(next_random()), train_init_words[i]});
      if (xfer_count == 4 || i == 243) begin
        ahb_run();
      end
    end
  endtask

  // TRAINING SET FROM A CASE BLOCK
  function automatic void use_trained_block(int block, int set);
    for (int w = 0; w < 36; w++) coeff_image[6 * 6 * set + w] = train_coeff_words[36 * block + w];
    model::decode_set(set);
    set_original[set] = 1'b0;
    check_block = block;
    check_set = set;
  endfunction

  // OBSERVED STREAM AND CAPTURE
  // Random stream with observations answered after the loop delay, which LOOP_DELAY is set to.
  task automatic observed_stream_start(int delay);
    obs_on = 1'b1;
    obs_order = 1;
    obs_delay = delay;
    log_on = 1'b1;
    ahb_write(ADDR_LOOP_DELAY, 32'(delay), 1'b0, "LOOP_DELAY write");
    stream_start(SOURCE_RANDOM, 0, 1000000);
    wait_outputs(20, "stream start");
  endtask

  // Captures, finds the output taken as pair word 0, and fills the expected capture arrays.
  task automatic capture_and_align(output int first);
    logic [31:0] events;
    longint command_index;
    command_index = tx_index;
    ahb_write(ADDR_CAPTURE, 32'h0, 1'b0, "CAPTURE");
    wait_events(32'h3, 20000, "capture done", events);
    clear_events(32'h3);
    capture_alignment(first, command_index);
    if (first >= 0) expected_capture(first);
  endtask

  // CAPTURE ALIGNMENT
  // Finds the logged output that was captured as pair word 0.
  task automatic capture_alignment(output int first, input longint command_index);
    logic [31:0] low;
    logic [31:0] high;
    first = -1;
    ahb_read(CAPTURE_BASE, low, 1'b0, "pair word 0 low half");
    ahb_read(CAPTURE_BASE + 16'h4, high, 1'b0, "pair word 0 high half");
    for (int j = 0; j < log_data.size(); j++) begin
      if (log_data[j] == {high, low} && log_index[j] >= command_index) begin
        first = j;
        break;
      end
    end
    if (first < 0) begin
      fail($sformatf("pair word 0 %h matches no output after the CAPTURE command", {high, low}));
    end else if (log_index[first] > command_index + 6 * 12) begin
      fail($sformatf("capture started at output cycle %0d, %0d cycles after the command", log_index[first],
                     log_index[first] - command_index));
    end
  endtask

  // Expected capture arrays from the log, assuming a gapless stream.
  function automatic void expected_capture(int first);
    int j;
    for (int p = 0; p < 512; p++) begin
      j = first + p;
      pair_capture[p] = j < log_data.size() ? log_data[j] : 64'hx;
    end
    for (int f = 0; f < 256; f++) begin
      j = first + f;
      for (int c = 0; c < 2; c++) begin
        if (j >= log_data.size()) obs_capture[c][f] = 32'hx;
        else if (log_tag[j] >= 0 && log_tag[j] / 10000 == SOURCE_TRAIN)
          obs_capture[c][f] = train_obs_words[2 * (log_tag[j] % 10000) + c];
        else obs_capture[c][f] = observe(log_data[j], c);
      end
      if (j < log_data.size() && log_index[j] == obs_overwrite_index) obs_capture[1][f] = 32'hx;
    end
  endfunction

  function automatic logic [15:0] capture_address(int macro, int row, int half);
    return CAPTURE_BASE + 16'(16'h400 * macro + 8 * row + 4 * half);
  endfunction

  task automatic check_pair_word(int p);
    logic [31:0] low;
    logic [31:0] high;
    xfer_add(1'b0, capture_address(p / 128, p % 128, 0), 32'h0);
    xfer_add(1'b0, capture_address(p / 128, p % 128, 1), 32'h0);
    ahb_run();
    check_response(0, 1'b0, "CAPTURE window read");
    check_response(1, 1'b0, "CAPTURE window read");
    low = xfer_rdata[0];
    high = xfer_rdata[1];
    if (!$isunknown(pair_capture[p]) && {high, low} !== pair_capture[p]) begin
      fail($sformatf("pair index %0d: read %h, expected %h", p, {high, low}, pair_capture[p]));
    end
  endtask

  task automatic check_obs_row(int chain, int row);
    xfer_add(1'b0, capture_address(4 + chain, row, 0), 32'h0);
    xfer_add(1'b0, capture_address(4 + chain, row, 1), 32'h0);
    ahb_run();
    check_response(0, 1'b0, "CAPTURE window read");
    check_response(1, 1'b0, "CAPTURE window read");
    for (int half = 0; half < 2; half++) begin
      if (!$isunknown(obs_capture[chain][2 * row + half]) && xfer_rdata[half] !== obs_capture[chain][2 * row + half])
        fail($sformatf("observation chain %0d index %0d: read %h, expected %h", chain, 2 * row + half,
                       xfer_rdata[half], obs_capture[chain][2 * row + half]));
    end
  endtask

  // Checks the training window of a capture and the ends of each memory.
  task automatic check_capture(int rows);
    for (int p = 0; p < rows; p++) check_pair_word(p);
    for (int p = 0; p < 512; p += 127) check_pair_word(p);
    check_pair_word(511);
    for (int row = 0; row < (rows + 1) / 2; row++) begin
      check_obs_row(0, row);
      check_obs_row(1, row);
    end
    check_obs_row(0, 127);
    check_obs_row(1, 127);
  endtask

  task automatic check_capture_all();
    for (int p = 0; p < 512; p++) check_pair_word(p);
    for (int row = 0; row < 128; row++) begin
      check_obs_row(0, row);
      check_obs_row(1, row);
    end
  endtask

  task automatic check_weights(string what);
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < 244; i += 4) begin
      for (int k = 0; k < 4 && i + k < 244; k++) xfer_add(1'b0, WEIGHT_BASE + 16'(4 * (i + k)), 32'h0);
      ahb_run();
      for (int k = 0; k < 4 && i + k < 244; k++) begin
        check_response(k, 1'b0, "WEIGHT window read");
        data = xfer_rdata[k];
        if (data !== 32'(weights[i + k])) begin
          mismatches++;
          if (mismatches <= 4) fail($sformatf("%s: working weight %0d reads %h, expected %h", what, i + k, data,
                                              32'(weights[i + k])));
        end
      end
    end
    if (mismatches > 4) fail($sformatf("%s: %0d working weights differ", what, mismatches));
  endtask

  // RESETS
  task automatic power_up();
    logic [31:0] status;
    rst_tx_n = 1'b0;
    rst_trn_n = 1'b0;
    rst_fab_n = 1'b0;
    wait_fab(24);
    #0.31 rst_trn_n = 1'b1;
    #1.7 rst_tx_n = 1'b1;
    #2.9 rst_fab_n = 1'b1;
    wait_fab(4);
    wait_status(32'h0007_0000, 32'h0003_0000, 4000, "start-up restore");
    monitor_on = 1'b1;
    hold_check = 1'b1;
  endtask

  task automatic tx_reset_pulse(int cycles);
    tx_reset_request = cycles;
    while (tx_reset_request > 0) @(negedge clk_tx);
    @(negedge clk_tx);
  endtask

  // CASE FILES
  task automatic read_cases_common();
    $readmemh({case_dir, "coeff_image.hex"}, coeff_image);
    for (int s = 0; s < 10; s++) begin
      model::decode_set(s);
      set_original[s] = 1'b1;
    end
    $readmemh({case_dir, "stimulus.hex"}, stimulus_words);
    for (int s = 0; s < 10; s++) begin
      $readmemh({case_dir, $sformatf("expect_set%0d.hex", s)}, file_words);
      for (int n = 0; n < 4096; n++) expect_words[4096 * s + n] = file_words[n];
    end
    $readmemh({case_dir, "train_init_weights.hex"}, train_init_words);
  endtask

  task automatic read_cases_training();
    $readmemh({case_dir, "train_stimulus.hex"}, train_stimulus_words);
    $readmemh({case_dir, "train_expect.hex"}, train_expect_words);
    $readmemh({case_dir, "train_obs.hex"}, train_obs_words);
    $readmemh({case_dir, "capture_image.hex"}, capture_image_words);
    $readmemh({case_dir, "train_p1_weights.hex"}, train_weight_words);
    $readmemh({case_dir, "train_p1_coeff.hex"}, train_coeff_words);
    $readmemh({case_dir, "train_check_stimulus.hex"}, check_stimulus_words);
    $readmemh({case_dir, "train_p1_check.hex"}, train_check_words);
  endtask

  // The reference functions must reproduce the model's outputs before they judge the block.
  task automatic check_reference(int samples);
    logic [63:0] word;
    int mismatches;
    mismatches = 0;
    for (int s = 0; s < 10; s++) begin
      for (int n = 0; n < samples; n++) begin
        word = model::infer(s, stimulus_words[n], n > 0 ? stimulus_words[n - 1] : 64'h0, n > 1 ? stimulus_words[n - 2] : 64'h0,
                     n > 2 ? stimulus_words[n - 3] : 64'h0);
        if (word !== expect_words[4096 * s + n]) mismatches++;
      end
    end
    if (mismatches != 0) fatal($sformatf("bench reference differs from the model cases in %0d samples", mismatches));
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    logic [31:0] status;
    int count;
    real msps;
    real start_ns;
    real end_ns;
    watchdog_ns = 60000.0;
    check_reference(4096);
    power_up();
    load_set(3);
    select_set(3, 1'b0);
    count = 4096;
    first_output_index = -1;
    rate_outputs = 0;
    stream_start(SOURCE_STIMULUS, 0, count);
    start_ns = $realtime;

    // set 3 clamps nothing in the first stretch, so the flags are still low near its end
    while (outputs_seen < 1534) @(negedge clk_tx);
    read_status(status);
    if (status[21:20] != 2'b00 || clip_beats[0] + clip_beats[1] != 0)
      fail($sformatf("clip flags %b near sample 1534, after %0d and %0d clamped beats in the reference",
                     status[21:20], clip_beats[0], clip_beats[1]));
    wait_stream_done();
    end_ns = $realtime;
    if (outputs_seen != count) fail($sformatf("%0d outputs for %0d samples", outputs_seen, count));
    if (file_checked != count) fail($sformatf("%0d of %0d outputs compared with the case file", file_checked, count));
    expect_no_loss("workload");
    expect_status(32'h000F_FF0F, 32'h0003_0003, "STATUS after the workload");

    // the flags show whether the reference clamped each chain anywhere in the stream
    read_status(status);
    $display("note: clamped beats in the workload: %0d on chain 0, %0d on chain 1, STATUS clip flags %b",
             clip_beats[0], clip_beats[1], status[21:20]);
    if (status[21:20] !== {clip_beats[1] > 0, clip_beats[0] > 0})
      fail($sformatf("clip flags %b after the workload, with %0d and %0d clamped beats on chains 0 and 1",
                     status[21:20], clip_beats[0], clip_beats[1]));
    msps = 1000.0 * (rate_outputs - 1) / (real'(last_output_index - first_output_index) * tx_period);
    $display("FIGURE msps %0.2f", msps);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE stream_start_ns %0.1f", start_ns);
    $display("FIGURE stream_end_ns %0.1f", end_ns);
  endtask

  // RUN: SET SWITCH
  task automatic run_set_switch();
    int targets [5];
    int expected_switches;
    logic [31:0] status;
    watchdog_ns = 120000.0;
    targets = '{4, 5, 1, 9, 2};
    power_up();
    load_set(1);
    load_set(2);
    load_set(4);
    load_set(5);
    load_set(9);
    select_set(2, 1'b0);
    expected_switches = 0;

    // switches in an ordinary stretch, at every frame cycle
    stream_start(SOURCE_STIMULUS, 0, 760);
    wait_outputs(30, "stream start");
    for (int i = 0; i < 5; i++) begin
      wait_tx(i + 1);
      select_set(targets[i], 1'b1);
      expected_switches++;
      wait_outputs(24 + 5 * i, "between switches");
    end

    // pending state seen right after the command
    mon_next = 4;
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd4);
    xfer_add(1'b1, ADDR_EVENTS, 32'h0008_0000);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd5);
    ahb_run();
    check_response(0, 1'b0, "SET_SELECT 4");
    check_response(1, 1'b1, "clear of the drop flag while the tx set channel carries a switch");
    check_response(2, 1'b0, "STATUS right after SET_SELECT");
    check_response(3, 1'b1, "second SET_SELECT while a switch is pending");
    status = xfer_rdata[2];
    if (!status[8] || status[7:4] != 4'd4 || status[3:0] != 4'd2)
      fail($sformatf("STATUS right after SET_SELECT 4 from set 2: %s", status_text(status)));
    finish_switch(4, 1'b1);
    expected_switches++;

    // the active set again, and sets out of range
    select_set(4, 1'b1);
    ahb_write(ADDR_SET_SELECT, 32'd10, 1'b1, "SET_SELECT 10");
    ahb_write(ADDR_SET_SELECT, 32'd15, 1'b1, "SET_SELECT 15");
    expect_status(32'h0000_010F, 32'h0000_0004, "STATUS after refused SET_SELECT");
    wait_stream_done();

    // a switch with no sample in the block
    select_set(9, 1'b0);
    stream_start(SOURCE_STIMULUS, 760, 40);
    wait_stream_done();

    // switches in the full-scale stretch, where some sets agree on some samples
    stream_start(SOURCE_STIMULUS, 1900, 320);
    wait_outputs(30, "full-scale stretch");
    select_set(1, 1'b1);
    expected_switches++;
    wait_outputs(40, "full-scale stretch");
    select_set(5, 1'b1);
    expected_switches++;
    wait_outputs(40, "full-scale stretch");
    select_set(2, 1'b1);
    expected_switches++;
    wait_stream_done();

    if (switch_count != expected_switches) fail($sformatf("%0d switch points seen for %0d switches", switch_count,
                                                          expected_switches));
    expect_no_loss("set switch");
    $display("note: %0d outputs, %0d compared with case files, %0d switch points", outputs_seen, file_checked,
             switch_count);
  endtask

  // RUN: CAPTURE AND TRAINING
  task automatic run_capture_train();
    logic [31:0] events;
    logic [31:0] status;
    longint command_index;
    int first;
    int block;
    int mismatches;
    watchdog_ns = 300000.0;
    read_cases_training();

    // bench training reference against the model's first block
    for (int p = 0; p < 512; p++) pair_capture[p] = capture_image_words[128 * (p / 128) + p % 128];
    for (int f = 0; f < 256; f++) begin
      for (int c = 0; c < 2; c++) begin
        obs_capture[c][f] = f % 2 ? capture_image_words[128 * (4 + c) + f / 2][63:32]
                                  : capture_image_words[128 * (4 + c) + f / 2][31:0];
      end
    end
    for (int i = 0; i < 244; i++) weights[i] = int'($signed(train_init_words[i]));
    model::train(1, TRAIN_SHIFT);
    mismatches = 0;
    for (int i = 0; i < 244; i++) if (weights[i] != int'($signed(train_weight_words[i]))) mismatches++;
    if (mismatches != 0) fail($sformatf("bench training reference differs from the model case in %0d weights",
                                        mismatches));

    power_up();
    load_set(1);
    select_set(1, 1'b0);
    load_weights_from_file();
    ahb_write(ADDR_LOOP_DELAY, 32'd5, 1'b0, "LOOP_DELAY write");
    expect_read(ADDR_LOOP_DELAY, 32'd5, 32'hFF, "LOOP_DELAY read");

    // capture of the training stream
    obs_delay = 5;
    obs_order = 0;
    obs_on = 1'b1;
    log_on = 1'b1;
    stream_start(SOURCE_TRAIN, 0, 640);
    wait_outputs(55, "training stream");
    command_index = tx_index;
    xfer_add(1'b1, ADDR_CAPTURE, 32'h0);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    ahb_run();
    check_response(0, 1'b0, "CAPTURE");
    status = xfer_rdata[1];
    if (status[10:9] != 2'(CAPTURE_FILLING)) fail($sformatf("STATUS right after CAPTURE: %s", status_text(status)));
    wait_events(32'h3, 20000, "capture done", events);
    if (events[EVENT_CAPTURE_FAILED]) fail("capture failed");
    expect_status(32'h0000_0E00, 32'(CAPTURE_FULL) << 9, "STATUS after the capture");
    clear_events(32'h1);
    expect_read(ADDR_EVENTS, 32'h0, 32'h3F, "EVENTS after clearing capture done");

    // capture contents against the model's image of the same start
    capture_alignment(first, command_index);
    block = first >= 0 ? log_tag[first] % 10000 - 40 : -1;
    if (block < 0 || block > 63) begin
      fatal($sformatf("pair index 0 is training sample %0d, outside the case range 40 to 103", block + 40));
    end
    $display("note: pair index 0 is training sample %0d", block + 40);
    for (int p = 0; p < 512; p++) pair_capture[p] = capture_image_words[768 * block + 128 * (p / 128) + p % 128];
    for (int f = 0; f < 256; f++) begin
      for (int c = 0; c < 2; c++) begin
        obs_capture[c][f] = f % 2 ? capture_image_words[768 * block + 128 * (4 + c) + f / 2][63:32]
                                  : capture_image_words[768 * block + 128 * (4 + c) + f / 2][31:0];
      end
    end
    check_capture_all();

    // the bench's own observation timing gives the same image
    image_pairs = pair_capture;
    image_obs = obs_capture;
    expected_capture(first);
    mismatches = 0;
    for (int n = 0; n <= 130; n++) begin
      if (pair_capture[n] !== image_pairs[n] || obs_capture[0][n] !== image_obs[0][n]
          || obs_capture[1][n] !== image_obs[1][n]) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("bench observation timing differs from the case image at %0d indices",
                                        mismatches));
    pair_capture = image_pairs;
    obs_capture = image_obs;

    // training with passes = 1 into set 9
    xfer_add(1'b1, ADDR_TRAIN, 32'h0000_0209);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    ahb_run();
    check_response(0, 1'b0, "TRAIN");
    status = xfer_rdata[1];
    if (!status[11] || status[15:12] != 4'd9 || status[10:9] != 2'(CAPTURE_TRAINING))
      fail($sformatf("STATUS right after TRAIN: %s", status_text(status)));
    expect_read(ADDR_TRAIN, 32'h0000_0209, 32'h0000_0FFF, "TRAIN read");
    wait_events(32'hC, 200000, "training done", events);
    if (events[EVENT_TRAIN_FAILED]) fail("training failed");
    expect_status(32'h0000_0E00, 32'(CAPTURE_FULL) << 9, "STATUS after training");
    clear_events(32'h4);
    for (int i = 0; i < 244; i++) weights[i] = int'($signed(train_weight_words[244 * block + i]));
    check_weights("after training with passes = 1");

    // written set through the datapath
    wait_stream_done();
    use_trained_block(block, 9);
    select_set(9, 1'b0);
    file_checked = 0;
    stream_start(SOURCE_CHECK, 0, 128);
    wait_stream_done();
    if (file_checked < 125) fail($sformatf("%0d outputs of the trained set compared with the case file", file_checked));

    // the same capture with passes = 2 into set 8, from the initial weights
    $readmemh({case_dir, "train_p2_weights.hex"}, train_weight_words);
    $readmemh({case_dir, "train_p2_coeff.hex"}, train_coeff_words);
    $readmemh({case_dir, "train_p2_check.hex"}, train_check_words);
    load_weights_from_file();
    ahb_write(ADDR_TRAIN, 32'h0000_0218, 1'b0, "TRAIN with passes = 2");
    wait_events(32'hC, 200000, "training done", events);
    if (events[EVENT_TRAIN_FAILED]) fail("training with passes = 2 failed");
    clear_events(32'h4);
    for (int i = 0; i < 244; i++) weights[i] = int'($signed(train_weight_words[244 * block + i]));
    check_weights("after training with passes = 2");
    use_trained_block(block, 8);
    select_set(8, 1'b0);
    file_checked = 0;
    stream_start(SOURCE_CHECK, 0, 128);
    wait_stream_done();
    if (file_checked < 125) fail($sformatf("%0d outputs of the second trained set compared with the case file",
                                           file_checked));
    expect_no_loss("capture and training");
  endtask

  // RUN: AHB
  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] events;
    logic [63:0] word;
    logic [15:0] unmapped [12];
    int values [244];
    int first;
    longint command_index;
    watchdog_ns = 150000.0;
    unmapped = '{16'h001C, 16'h0020, 16'h0100, 16'h0FFC, 16'h23D0, 16'h2FFC, 16'h3000, 16'h3FFC, 16'h5800,
                 16'h6000, 16'h8000, 16'hFFFC};
    power_up();

    // reset values
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(ADDR_STATUS, 32'h0003_0000, 32'hFFFF_FFFF, "STATUS after reset");
    expect_read(ADDR_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after reset");
    expect_read(ADDR_SET_SELECT, 32'h0, 32'hFFFF_FFFF, "SET_SELECT after reset");
    expect_read(ADDR_LOOP_DELAY, 32'h0, 32'hFFFF_FFFF, "LOOP_DELAY after reset");
    expect_read(ADDR_TRAIN, 32'h0, 32'hFFFF_FFFF, "TRAIN after reset");

    // read-only registers
    ahb_write(ADDR_ID, 32'hFFFF_FFFF, 1'b1, "write to ID");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");

    // register read and write
    ahb_write(ADDR_LOOP_DELAY, 32'h0000_00A5, 1'b0, "LOOP_DELAY write");
    expect_read(ADDR_LOOP_DELAY, 32'h0000_00A5, 32'h0000_00FF, "LOOP_DELAY read");
    ahb_write(ADDR_LOOP_DELAY, 32'h1234_565A, 1'b0, "LOOP_DELAY write");
    expect_read(ADDR_LOOP_DELAY, 32'h0000_005A, 32'h0000_00FF, "LOOP_DELAY read");

    // size and alignment, each followed by a good access on the next address phase
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      xfer_add(1'b0, ADDR_ID, 32'h0, 3'(size));
      xfer_add(1'b1, ADDR_LOOP_DELAY, 32'h0000_0011, 3'(size));
      xfer_add(1'b0, ADDR_ID, 32'h0);
      ahb_run();
      check_response(0, 1'b1, $sformatf("read of size %0d", size));
      check_response(1, 1'b1, $sformatf("write of size %0d", size));
      check_response(2, 1'b0, "ID read after an ERROR");
      if (xfer_rdata[2] !== ID_VALUE) fail($sformatf("ID read after an ERROR gave %h", xfer_rdata[2]));
    end
    for (int offset = 1; offset < 4; offset++) begin
      xfer_add(1'b0, ADDR_ID + 16'(offset), 32'h0);
      xfer_add(1'b1, ADDR_LOOP_DELAY + 16'(offset), 32'h0000_0022);
      xfer_add(1'b0, WEIGHT_BASE + 16'(offset), 32'h0);
      ahb_run();
      check_response(0, 1'b1, "misaligned read");
      check_response(1, 1'b1, "misaligned write");
      check_response(2, 1'b1, "misaligned WEIGHT window read");
    end
    expect_read(ADDR_LOOP_DELAY, 32'h0000_005A, 32'h0000_00FF, "LOOP_DELAY after refused writes");

    // unmapped addresses
    for (int i = 0; i < 12; i++) begin
      xfer_add(1'b0, unmapped[i], 32'h0);
      xfer_add(1'b1, unmapped[i], 32'h5555_AAAA);
      ahb_run();
      check_response(0, 1'b1, "unmapped read");
      check_response(1, 1'b1, "unmapped write");
    end

    // transfers the slave must ignore
    xfer_add_ignored(1'b0, 2'b10, 1'b1, ADDR_LOOP_DELAY, 32'h0000_0077);
    xfer_add_ignored(1'b1, 2'b00, 1'b1, ADDR_LOOP_DELAY, 32'h0000_0078);
    xfer_add_ignored(1'b1, 2'b01, 1'b1, ADDR_LOOP_DELAY, 32'h0000_0079);
    xfer_add_ignored(1'b1, 2'b00, 1'b0, 16'hFFFC, 32'h0);
    ahb_run();
    for (int i = 0; i < 4; i++) check_response(i, 1'b0, "ignored transfer");
    expect_read(ADDR_LOOP_DELAY, 32'h0000_005A, 32'h0000_00FF, "LOOP_DELAY after ignored transfers");

    // COEFF window: write-only, six macros
    xfer_add(1'b0, COEFF_BASE, 32'h0);
    xfer_add(1'b0, COEFF_BASE + 16'h0ABC, 32'h0);
    xfer_add(1'b0, COEFF_BASE + 16'h0FFC, 32'h0);
    xfer_add(1'b1, COEFF_BASE + 16'h0030, 32'h0);
    xfer_add(1'b1, COEFF_BASE + 16'h003C, 32'h0);
    ahb_run();
    for (int i = 0; i < 3; i++) check_response(i, 1'b1, "COEFF window read");
    check_response(3, 1'b1, "COEFF window write to macro 6");
    check_response(4, 1'b1, "COEFF window write to macro 7");

    // TRAIN without a capture
    ahb_write(ADDR_TRAIN, 32'h0000_0205, 1'b1, "TRAIN with no capture");
    expect_read(ADDR_TRAIN, 32'h0, 32'hFFFF_FFFF, "TRAIN after a refused write");

    // WEIGHT window
    for (int i = 0; i < 244; i++) begin
      values[i] = int'($signed(16'(next_random())));
      if (i % 61 == 0) values[i] = -32768;
      if (i % 61 == 1) values[i] = 32767;
      xfer_add(1'b1, WEIGHT_BASE + 16'(4 * i), {16'(next_random()), 16'(values[i])});
      if (xfer_count == 4 || i == 243) begin
        ahb_run();
        for (int k = 0; k < 4; k++) check_response(k, 1'b0, "WEIGHT window write");
      end
    end
    for (int i = 0; i < 244; i++) weights[i] = values[i];
    check_weights("WEIGHT window read back");
    xfer_add(1'b1, WEIGHT_BASE + 16'h14, 32'h0000_1234, 3'd1);
    xfer_add(1'b0, WEIGHT_BASE + 16'h14, 32'h0, 3'd0);
    xfer_add(1'b1, COEFF_BASE + 16'h0040, 32'h0, 3'd1);
    xfer_add(1'b0, CAPTURE_BASE + 16'h0008, 32'h0, 3'd0);
    xfer_add(1'b0, WEIGHT_BASE + 16'h14, 32'h0);
    ahb_run();
    for (int i = 0; i < 4; i++) check_response(i, 1'b1, "window access of another size");
    check_response(4, 1'b0, "WEIGHT read after refused accesses");
    if (xfer_rdata[4] !== 32'(values[5])) fail($sformatf("working weight 5 reads %h after a refused halfword write",
                                                         xfer_rdata[4]));

    // coefficient words take effect on the high-half write
    load_set(1);
    load_set(2);
    select_set(1, 1'b0);
    obs_on = 1'b1;
    obs_order = 1;
    obs_delay = 0;
    log_on = 1'b1;
    stream_start(SOURCE_RANDOM, 0, 100000);
    wait_outputs(20, "stream start");
    word = coeff_image[6 * (6 * 2 + 2) + 5] ^ 64'h0123_4567_89AB_CDEF;
    ahb_write(COEFF_BASE + 16'(64 * 14 + 40), word[31:0], 1'b0, "COEFF low half alone");
    select_set(2, 1'b1);
    select_set(1, 1'b1);
    ahb_write(COEFF_BASE + 16'(64 * 14 + 40 + 4), word[63:32], 1'b0, "COEFF high half");
    coeff_image[6 * (6 * 2 + 2) + 5] = word;
    model::decode_set(2);
    set_original[2] = 1'b0;
    select_set(2, 1'b1);

    // CAPTURE window
    ahb_read(CAPTURE_BASE, data, 1'b0, "CAPTURE window read with the capture idle");
    ahb_write(CAPTURE_BASE, 32'h0, 1'b1, "CAPTURE window write");
    ahb_write(ADDR_LOOP_DELAY, 32'd255, 1'b0, "LOOP_DELAY write");
    obs_delay = 255;
    wait_tx(6 * 260);
    command_index = tx_index;
    obs_overwrite_after = 40;
    xfer_add(1'b1, ADDR_CAPTURE, 32'h0);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b0, CAPTURE_BASE + 16'h0404, 32'h0);
    xfer_add(1'b1, ADDR_CAPTURE, 32'h0);
    ahb_run();
    check_response(0, 1'b0, "CAPTURE");
    check_response(1, 1'b0, "STATUS after CAPTURE");
    check_response(2, 1'b1, "CAPTURE window read while filling");
    check_response(3, 1'b1, "CAPTURE while filling");
    if (xfer_rdata[1][10:9] != 2'(CAPTURE_FILLING)) fail($sformatf("STATUS after CAPTURE: %s",
                                                                   status_text(xfer_rdata[1])));
    wait_events(32'h3, 20000, "capture done", events);
    if (events[EVENT_CAPTURE_FAILED]) fail("capture failed");
    ahb_write(ADDR_EVENTS, 32'h0000_003E, 1'b0, "EVENTS write of zero to capture done");
    expect_read(ADDR_EVENTS, 32'h1, 32'h3F, "EVENTS after writing zero to capture done");
    ahb_write(ADDR_EVENTS, 32'h1, 1'b0, "EVENTS clear");
    expect_read(ADDR_EVENTS, 32'h0, 32'h3F, "EVENTS after clearing");
    expect_status(32'h0000_0E00, 32'(CAPTURE_FULL) << 9, "STATUS after the capture");
    capture_alignment(first, command_index);
    if (first >= 0) begin
      expected_capture(first);
      for (int p = 0; p < 512; p += 73) check_pair_word(p);
      check_pair_word(511);
      for (int row = 0; row < 128; row += 31) begin
        check_obs_row(0, row);
        check_obs_row(1, row);
      end
      for (int row = 0; row < 40; row++) check_obs_row(0, row);
    end
    xfer_add(1'b0, CAPTURE_BASE + 16'h17FC, 32'h0);
    xfer_add(1'b1, CAPTURE_BASE + 16'h17FC, 32'h0);
    ahb_run();
    check_response(0, 1'b0, "last CAPTURE window word");
    check_response(1, 1'b1, "CAPTURE window write");

    // wait states, for the record
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b1, ADDR_LOOP_DELAY, 32'h0);
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd2);
    xfer_add(1'b0, WEIGHT_BASE, 32'h0);
    xfer_add(1'b1, WEIGHT_BASE, 32'(values[0]));
    xfer_add(1'b0, CAPTURE_BASE, 32'h0);
    xfer_add(1'b1, COEFF_BASE + 16'(64 * 62), 32'h0);
    xfer_add(1'b1, COEFF_BASE + 16'(64 * 62 + 4), 32'h0);
    xfer_add(1'b0, 16'h0100, 32'h0);
    ahb_run();
    for (int i = 0; i < 8; i++) check_response(i, 1'b0, "access for the wait-state record");
    check_response(8, 1'b1, "unmapped read for the wait-state record");
    $display("note: wait states: register read %0d, register write %0d, SET_SELECT %0d, WEIGHT read %0d, WEIGHT write %0d, CAPTURE window read %0d, COEFF low %0d, COEFF high %0d, ERROR %0d",
             xfer_waits[0], xfer_waits[1], xfer_waits[2], xfer_waits[3], xfer_waits[4], xfer_waits[5], xfer_waits[6],
             xfer_waits[7], xfer_waits[8]);
    finish_switch(2, 1'b1);

    // TRAIN refusals with a full capture
    ahb_write(ADDR_TRAIN, 32'h0000_0202, 1'b1, "TRAIN into the active set");
    ahb_write(ADDR_TRAIN, 32'h0000_020A, 1'b1, "TRAIN into set 10");
    expect_read(ADDR_TRAIN, 32'h0, 32'hFFFF_FFFF, "TRAIN after refused writes");

    // a capture whose stream stops early keeps the earlier words in frames without a sample
    old_pairs = pair_capture;
    command_index = tx_index;
    ahb_write(ADDR_CAPTURE, 32'h0, 1'b0, "CAPTURE with a short stream");
    wait_outputs(150, "short stream");
    stream_stop();
    wait_events(32'h3, 20000, "capture done", events);
    if (events[EVENT_CAPTURE_FAILED]) fail("capture with a short stream failed");
    clear_events(32'h3);
    capture_alignment(first, command_index);
    if (first >= 0) begin
      expected_capture(first);
      for (int p = 160; p < 512; p++) pair_capture[p] = old_pairs[p];
      for (int p = 0; p < 4; p++) check_pair_word(p);
      for (int p = 128; p < 132; p++) check_pair_word(p);
      for (int p = 160; p < 512; p += 23) check_pair_word(p);
      for (int p = 0; p < 4; p++) begin
        check_pair_word(256 + p);
        check_pair_word(384 + p);
      end
    end
    wait_stream_done();
    expect_no_loss("AHB run");
  endtask

  // RUN: CONFLICTS
  task automatic wait_training(string what);
    logic [31:0] events;
    wait_events(32'hC, 200000, what, events);
    if (events[EVENT_TRAIN_FAILED]) fail($sformatf("%s: training failed", what));
    clear_events(32'hC);
    model::train(1, TRAIN_SHIFT);
  endtask

  task automatic run_conflicts();
    logic [31:0] events;
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] word;
    longint command_index;
    int first;
    watchdog_ns = 400000.0;
    power_up();
    load_set(1);
    load_set(2);
    load_set(3);
    load_set(4);
    select_set(1, 1'b0);
    load_weights_from_file();

    // Two neurons start with the lowest bias and the highest magnitude weight, so training moves that weight only
    // a little and its INT8 export saturates
    for (int h = 0; h < 2; h++) begin
      weights[24 * h + 2] = 32767;
      weights[192 + h] = -32768;
      ahb_write(WEIGHT_BASE + 16'(4 * (24 * h + 2)), 32'h0000_7FFF, 1'b0, "WEIGHT write");
      ahb_write(WEIGHT_BASE + 16'(4 * (192 + h)), 32'h0000_8000, 1'b0, "WEIGHT write");
    end
    obs_on = 1'b1;
    obs_order = 1;
    obs_delay = 131;
    log_on = 1'b1;
    stream_start(SOURCE_RANDOM, 0, 1000000);
    wait_outputs(140, "stream start");
    ahb_write(ADDR_LOOP_DELAY, 32'd131, 1'b0, "LOOP_DELAY write");

    // CAPTURE then CAPTURE
    xfer_add(1'b1, ADDR_CAPTURE, 32'h0);
    xfer_add(1'b1, ADDR_CAPTURE, 32'h0);
    ahb_run();
    check_response(0, 1'b0, "first CAPTURE");
    check_response(1, 1'b1, "second CAPTURE while filling");
    wait_events(32'h3, 20000, "capture done", events);
    clear_events(32'h3);

    // SET_SELECT s then SET_SELECT u
    mon_next = 2;
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd2);
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd3);
    ahb_run();
    check_response(0, 1'b0, "SET_SELECT 2");
    check_response(1, 1'b1, "SET_SELECT 3 while 2 is pending");
    finish_switch(2, 1'b1);

    // SET_SELECT s then TRAIN with target s
    mon_next = 3;
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd3);
    xfer_add(1'b1, ADDR_TRAIN, 32'h0000_0203);
    ahb_run();
    check_response(0, 1'b0, "SET_SELECT 3");
    check_response(1, 1'b1, "TRAIN into the pending set");
    finish_switch(3, 1'b1);
    expect_read(ADDR_TRAIN, 32'h0, 32'hFFFF_FFFF, "TRAIN after a refused write");
    expect_status(32'h0000_0F0F, 32'h0000_0403, "STATUS after SET_SELECT then TRAIN");

    // COEFF window write to set s then SET_SELECT s
    word = coeff_image[6 * (6 * 1 + 3) + 5] ^ 64'h0000_0100_0000_0200;
    coeff_image[6 * (6 * 1 + 3) + 5] = word;
    model::decode_set(1);
    set_original[1] = 1'b0;
    mon_next = 1;
    xfer_add(1'b1, COEFF_BASE + 16'(64 * 9 + 40), word[31:0]);
    xfer_add(1'b1, COEFF_BASE + 16'(64 * 9 + 44), word[63:32]);
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd1);
    ahb_run();
    check_response(0, 1'b0, "COEFF write low half");
    check_response(1, 1'b0, "COEFF write high half");
    check_response(2, 1'b0, "SET_SELECT of the set just written");
    finish_switch(1, 1'b1);

    // COEFF window writes to the active and to the pending set
    ahb_write(COEFF_BASE + 16'(64 * 6), 32'h0, 1'b1, "COEFF write to the active set");
    mon_next = 4;
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd4);
    xfer_add(1'b1, COEFF_BASE + 16'(64 * 24 + 8), 32'h0);
    ahb_run();
    check_response(0, 1'b0, "SET_SELECT 4");
    check_response(1, 1'b1, "COEFF write to the pending set");
    finish_switch(4, 1'b1);
    ahb_write(COEFF_BASE + 16'(64 * 61), 32'h0, 1'b0, "COEFF write to a spare row");

    // CAPTURE then TRAIN
    command_index = tx_index;
    xfer_add(1'b1, ADDR_CAPTURE, 32'h0);
    xfer_add(1'b1, ADDR_TRAIN, 32'h0000_0202);
    ahb_run();
    check_response(0, 1'b0, "CAPTURE");
    check_response(1, 1'b1, "TRAIN while the capture fills");
    wait_events(32'h3, 20000, "capture done", events);
    if (events[EVENT_CAPTURE_FAILED]) fail("capture failed");
    clear_events(32'h3);
    capture_alignment(first, command_index);
    if (first >= 0) expected_capture(first);
    check_pair_word(130);
    check_obs_row(0, 65);
    check_obs_row(1, 1);

    // TRAIN with target s then SET_SELECT s, and requests during training
    xfer_add(1'b1, ADDR_TRAIN, 32'h0000_0202);
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd2);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    ahb_run();
    check_response(0, 1'b0, "TRAIN into set 2");
    check_response(1, 1'b1, "SET_SELECT of the training target");
    status = xfer_rdata[2];
    if (status[15:8] != 8'h2E || status[3:0] != 4'd4)
      fail($sformatf("STATUS during training: %s", status_text(status)));
    expect_read(ADDR_TRAIN, 32'h0000_0202, 32'hFFFF_FFFF, "TRAIN read during training");
    ahb_write(ADDR_TRAIN, 32'h0000_0203, 1'b1, "TRAIN while training runs");
    ahb_write(ADDR_CAPTURE, 32'h0, 1'b1, "CAPTURE while training runs");
    ahb_write(COEFF_BASE + 16'(64 * 18), 32'h0, 1'b1, "COEFF write while training runs");
    ahb_write(WEIGHT_BASE, 32'h0, 1'b1, "WEIGHT write while training runs");
    ahb_read(WEIGHT_BASE + 16'h8, value, 1'b1, "WEIGHT read while training runs");
    ahb_read(CAPTURE_BASE, value, 1'b1, "CAPTURE window read while training runs");
    select_set(3, 1'b1);
    wait_training("training into set 2");
    expect_status(32'h0000_0F0F, 32'h0000_0403, "STATUS after training");
    model::export_set(2);
    set_original[2] = 1'b0;
    select_set(2, 1'b1);
    check_weights("after training into set 2");

    // TRAIN then CAPTURE
    xfer_add(1'b1, ADDR_TRAIN, 32'h0000_0201);
    xfer_add(1'b1, ADDR_CAPTURE, 32'h0);
    ahb_run();
    check_response(0, 1'b0, "TRAIN into set 1");
    check_response(1, 1'b1, "CAPTURE while training runs");
    wait_training("training into set 1");
    model::export_set(1);
    set_original[1] = 1'b0;

    // TRAIN with target T then COEFF window write to T
    xfer_add(1'b1, ADDR_TRAIN, 32'h0000_0204);
    xfer_add(1'b1, COEFF_BASE + 16'(64 * 24), 32'h0);
    xfer_add(1'b1, COEFF_BASE + 16'(64 * 54), 32'h0);
    ahb_run();
    check_response(0, 1'b0, "TRAIN into set 4");
    check_response(1, 1'b1, "COEFF write to the training target");
    check_response(2, 1'b1, "COEFF write to another set while training runs");
    wait_training("training into set 4");
    model::export_set(4);
    set_original[4] = 1'b0;
    check_weights("after three trainings");
    select_set(4, 1'b1);
    select_set(1, 1'b1);
    ahb_read(ADDR_EVENTS, value, 1'b0, "EVENTS at the end");
    if (value[5:0] != 6'h0) fail($sformatf("EVENTS %h at the end", value));
    stream_stop();
    wait_stream_done();
    expect_no_loss("conflicts");
  endtask

  // RUN: TX RESET
  task automatic check_sets(int sets [$], string what);
    foreach (sets[i]) begin
      select_set(sets[i], 1'b1);
      wait_outputs(12, what);
    end
  endtask

  // The stream must continue with the set that STATUS shows as active.
  task automatic resume_check(string what);
    logic [31:0] status;
    wait_outputs(16, what);
    read_status(status);
    if (mon_set != int'(status[3:0])) fail($sformatf("%s: stream uses set %0d, STATUS shows %s", what, mon_set,
                                                     status_text(status)));
    mon_next = -1;
  endtask

  task automatic run_reset_tx();
    string what;
    logic [1:0] first_accepted;
    real start;
    real duration;
    logic [31:0] events;
    logic [31:0] status;
    longint command_index;
    int first;
    int count;
    watchdog_ns = 300000.0;
    power_up();
    load_set(2);
    load_set(3);
    load_set(5);
    select_set(3, 1'b0);
    load_set(0);
    load_weights_from_file();
    observed_stream_start(3);

    // reset with a capture running and a switch pending, released with a sample in its first cycle
    ahb_write(ADDR_CAPTURE, 32'h0, 1'b0, "CAPTURE");
    wait_outputs(10, "capture running");
    mon_next = 5;
    ahb_write(ADDR_SET_SELECT, 32'd5, 1'b0, "SET_SELECT 5");
    tx_reset_pulse(40);
    wait_status(32'h0001_0000, 32'h0001_0000, 4000, "tx up after reset");
    ahb_read(ADDR_EVENTS, events, 1'b0, "EVENTS after tx reset");
    if (!events[EVENT_CAPTURE_FAILED] || events[EVENT_CAPTURE_DONE])
      fail($sformatf("capture across a tx reset: EVENTS %h, expected capture failed", events));
    if (events[EVENT_SWITCH_DONE] == events[EVENT_SWITCH_FAILED])
      fail($sformatf("switch across a tx reset: EVENTS %h, expected exactly one of done and failed", events));
    expect_status(32'h0000_0700, 32'h0, "STATUS after tx reset (capture idle, no switch pending)");
    read_status(status);
    if (events[EVENT_SWITCH_FAILED] && status[3:0] != 4'd3) fail($sformatf("failed switch changed the set: %s",
                                                                           status_text(status)));
    if (events[EVENT_SWITCH_DONE] && status[3:0] != 4'd5) fail($sformatf("switch done but %s", status_text(status)));
    what = events[EVENT_SWITCH_DONE] ? "done" : "failed";
    $display("note: switch across the tx reset ended %s", what);
    clear_events(32'h3F);
    resume_check("after tx reset with a pending switch");
    lost_count = 0;

    // resets released together with a command in their first clk_fab cycle; only the first transfer is
    // certain to meet the domain down, the STATUS read behind it is recorded
    for (int k = 0; k < 2; k++) begin
      @(negedge clk_tx);
      rst_tx_n = 1'b0;
      wait_tx(30);
      ahb_release = 1;
      if (k == 0) xfer_add(1'b1, ADDR_CAPTURE, 32'h0);
      else xfer_add(1'b1, ADDR_SET_SELECT, 32'd2);
      xfer_add(1'b0, ADDR_STATUS, 32'h0);
      ahb_run();
      what = (k == 0) ? "CAPTURE" : "SET_SELECT";
      check_response(0, 1'b1, {what, " in the first cycle after a tx reset"});
      $display("note: STATUS in the second transfer after a tx reset: %s", status_text(xfer_rdata[1]));
      first_accepted[k] = !xfer_error[0];
      wait_status(32'h0001_0000, 32'h0001_0000, 4000, "tx up after reset");

      // a command taken against the rules is let finish, so that later checks stay meaningful
      if (first_accepted[k] && k == 1) begin
        mon_next = 2;
        finish_switch(2, 1'b1);
      end
      if (first_accepted[k] && k == 0) wait_events(32'h3, 20000, "capture done", events);
      clear_events(32'h3F);
      resume_check("after a tx reset");
      lost_count = 0;
    end

    // later commands are taken
    command_index = tx_index;
    ahb_write(ADDR_CAPTURE, 32'h0, 1'b0, "CAPTURE after tx reset");
    wait_events(32'h3, 20000, "capture done", events);
    if (events[EVENT_CAPTURE_FAILED]) fail("capture after tx reset failed");
    clear_events(32'h3);
    capture_alignment(first, command_index);
    if (first >= 0) expected_capture(first);
    check_capture(4);
    check_pair_word(130);
    check_obs_row(0, 65);
    check_obs_row(1, 65);

    // a training timed, then a reset near the end of the next, in its write-back
    start = $realtime;
    ahb_write(ADDR_TRAIN, 32'h0000_0205, 1'b0, "TRAIN into set 5");
    wait_events(32'hC, 200000, "training done", events);
    duration = $realtime - start;
    if (events[EVENT_TRAIN_FAILED]) fail("training into set 5 failed");
    clear_events(32'hC);
    model::train(1, TRAIN_SHIFT);
    model::export_set(5);
    set_original[5] = 1'b0;
    ahb_write(ADDR_TRAIN, 32'h0000_0202, 1'b0, "TRAIN into set 2");
    #(duration - 60.0);
    tx_reset_pulse(25);
    wait_status(32'h0001_0000, 32'h0001_0000, 4000, "tx up after reset");
    wait_events(32'hC, 200000, "training done", events);
    if (events[EVENT_TRAIN_FAILED]) fail("training failed across a tx reset");
    if (events[1:0] != 2'b00 || events[5:4] != 2'b00) fail($sformatf("EVENTS %h after a tx reset during training", events));
    clear_events(32'h3F);
    resume_check("after a tx reset during training");
    model::train(1, TRAIN_SHIFT);
    model::export_set(2);
    set_original[2] = 1'b0;
    expect_status(32'h0000_0F0F, 32'h0000_0403, "STATUS after training across a tx reset");
    check_weights("after training across a tx reset");
    mon_next = 5;
    ahb_write(ADDR_SET_SELECT, 32'd5, 1'b0, "SET_SELECT 5");
    wait_tx(7);
    tx_reset_pulse(3);
    wait_status(32'h0001_0000, 32'h0001_0000, 4000, "tx up after a short reset");
    ahb_read(ADDR_EVENTS, events, 1'b0, "EVENTS after a short tx reset");
    if (events[EVENT_SWITCH_DONE] == events[EVENT_SWITCH_FAILED] || events[3:0] != 4'h0)
      fail($sformatf("EVENTS %h after a short tx reset with a switch pending", events));
    clear_events(32'h3F);
    resume_check("after a short tx reset");
    lost_count = 0;

    // only the target changed
    check_sets('{2, 0, 5, 3, 2}, "set check after tx resets");
    stream_stop();
    wait_stream_done();
    expect_no_loss("tx reset");
  endtask

  // RUN: TRN RESET
  // Reads one window word with rst_trn_n asserted at the falling clk_trn edge after the given number of rising
  // edges from the address phase (no reset for a negative offset). Returns the time the read took.
  task automatic window_read_across_reset(logic [15:0] address, int offset, output real duration);
    real start;
    xfer_add(1'b0, address, 32'h0);
    start = 0.0;
    fork
      ahb_run();
      begin
        wait (ahb_hsel === 1'b1 && ahb_htrans === 2'b10);
        @(posedge clk_fab);
        start = $realtime;
        if (offset >= 0) begin
          repeat (offset) @(posedge clk_trn);
          @(negedge clk_trn);
          rst_trn_n = 1'b0;
        end
      end
    join
    duration = $realtime - start;
  endtask

  // Sweeps a trn reset across the acknowledge of a CAPTURE or WEIGHT window read. Every read must end with ERROR,
  // or with OKAY and exactly its word, and both outcomes must occur. The acknowledge is not visible at the ports,
  // so the offsets count from the address phase and start well before the end of an undisturbed read.
  task automatic trn_reset_sweep(logic weight_window);
    string window;
    string outcomes;
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] events;
    logic [15:0] weight;
    real duration;
    int read_cycles;
    int first_offset;
    int okay_count;
    int error_count;
    int pair;
    int half;
    window = weight_window ? "WEIGHT" : "CAPTURE";
    outcomes = "";
    okay_count = 0;
    error_count = 0;
    read_cycles = 0;
    first_offset = 0;
    pair = 300;
    for (int step = -1; step <= TRN_SWEEP_STEPS; step++) begin

      // a known non-zero word, different in every step
      if (weight_window) begin
        weight = 16'hB35A ^ 16'(step * 16'h0111);
        weights[TRN_SWEEP_WEIGHT] = int'($signed(weight));
        address = WEIGHT_BASE + 16'(4 * TRN_SWEEP_WEIGHT);
        expected = 32'(weights[TRN_SWEEP_WEIGHT]);
        ahb_write(address, {16'(next_random()), weight}, 1'b0, "WEIGHT write before a trn reset");
      end else begin
        half = step & 1;
        do begin
          pair++;
        end while (pair < 511 && ($isunknown(pair_capture[pair]) || pair_capture[pair][31:0] == 32'h0 ||
                                  pair_capture[pair][63:32] == 32'h0));
        address = capture_address(pair / 128, pair % 128, half);
        expected = half ? pair_capture[pair][63:32] : pair_capture[pair][31:0];
      end

      // the first read has no reset and places the sweep
      if (step < 0) begin
        window_read_across_reset(address, -1, duration);
        check_response(0, 1'b0, {window, " read before the trn reset sweep"});
        bench_log::value(xfer_rdata[0], expected, 32'hFFFF_FFFF, address,
                         {window, " read before the trn reset sweep"});
        read_cycles = int'(duration / trn_period);
        first_offset = read_cycles > TRN_SWEEP_LEAD ? read_cycles - TRN_SWEEP_LEAD : 0;
        continue;
      end

      window_read_across_reset(address, first_offset + step, duration);
      if (xfer_error[0]) begin
        error_count++;
        outcomes = {outcomes, "E"};
      end else begin
        okay_count++;
        outcomes = {outcomes, "O"};
        if (xfer_rdata[0] !== expected)
          fail($sformatf("%s read, trn reset %0d clk_trn cycles after the address phase: OKAY with %h, expected %h",
                         window, first_offset + step, xfer_rdata[0], expected));
      end
      wait_fab(4);
      @(negedge clk_fab);
      rst_trn_n = 1'b1;
      wait_status(32'h0002_0000, 32'h0002_0000, 4000, "trn up after reset");
      ahb_read(ADDR_EVENTS, events, 1'b0, "EVENTS after trn reset");
      if (events[5:0] != 6'h0) fail($sformatf("EVENTS %h after a trn reset during a %s read", events, window));
    end

    $display("note: %s read of %0d clk_trn cycles, trn reset at offsets %0d to %0d: %s (O okay, E error)", window,
             read_cycles, first_offset, first_offset + TRN_SWEEP_STEPS, outcomes);
    $display("note: %s reads across a trn reset: %0d OKAY with their word, %0d ERROR", window, okay_count, error_count);
    if (okay_count == 0 || error_count == 0)
      fail($sformatf("%s reads across a trn reset: %0d OKAY, %0d ERROR, the sweep missed the acknowledge", window,
                     okay_count, error_count));
  endtask

  // Largest I or Q difference between two sets' outputs for one stimulus sample.
  function automatic int set_distance(int first_set, int second_set, int n);
    logic [63:0] first_word;
    logic [63:0] second_word;
    int difference;
    int distance;
    first_word = model::infer(first_set, stimulus_words[n], stimulus_words[n - 1], stimulus_words[n - 2],
                              stimulus_words[n - 3]);
    second_word = model::infer(second_set, stimulus_words[n], stimulus_words[n - 1], stimulus_words[n - 2],
                               stimulus_words[n - 3]);
    distance = 0;
    for (int f = 0; f < 4; f++) begin
      difference = model::field16(first_word, f) - model::field16(second_word, f);
      if (difference < 0) difference = -difference;
      if (difference > distance) distance = difference;
    end
    return distance;
  endfunction

  task automatic run_reset_trn();
    string what;
    logic first_accepted;
    logic [31:0] events;
    logic [31:0] value;
    longint command_index;
    longint lost_before;
    real start;
    real duration;
    int first;
    int distinct;
    watchdog_ns = 400000.0;
    power_up();
    for (int s = 1; s < 10; s++) load_set(s);
    select_set(2, 1'b0);
    load_set(0);
    load_weights_from_file();
    observed_stream_start(1);
    capture_and_align(first);

    // a full training, timed
    start = $realtime;
    ahb_write(ADDR_TRAIN, 32'h0000_0207, 1'b0, "TRAIN into set 7");
    wait_events(32'hC, 200000, "training done", events);
    duration = $realtime - start;
    if (events[EVENT_TRAIN_FAILED]) fail("training into set 7 failed");
    clear_events(32'hC);
    $display("note: training with passes = 1 takes %0.0f ns from TRAIN to done seen", duration);
    model::train(1, TRAIN_SHIFT);
    model::export_set(7);
    set_original[7] = 1'b0;

    // reset near the end of a second training, in its write-back
    ahb_write(ADDR_TRAIN, 32'h0000_0208, 1'b0, "TRAIN into set 8");
    #(duration - 60.0);
    rst_trn_n = 1'b0;
    wait_fab(12);
    ahb_release = 2;
    xfer_add(1'b0, WEIGHT_BASE, 32'h0);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    ahb_run();
    check_response(0, 1'b1, "WEIGHT read in the first cycle after a trn reset");
    $display("note: STATUS in the second transfer after a trn reset: %s", status_text(xfer_rdata[1]));
    wait_status(32'h0002_0000, 32'h0002_0000, 4000, "trn up after reset");
    ahb_read(ADDR_EVENTS, events, 1'b0, "EVENTS after trn reset");
    if (!events[EVENT_TRAIN_FAILED] || events[EVENT_TRAIN_DONE])
      fail($sformatf("training across a trn reset: EVENTS %h, expected training failed", events));
    clear_events(32'h3F);
    expect_status(32'h0000_0E00, 32'(CAPTURE_FULL) << 9, "STATUS after trn reset (capture full, no training)");
    set_original[8] = 1'b0;

    // idle resets, each released with another access in its first cycle
    for (int k = 0; k < 3; k++) begin
      @(negedge clk_fab);
      rst_trn_n = 1'b0;
      wait_fab(12);
      ahb_release = 2;
      if (k == 0) xfer_add(1'b1, ADDR_TRAIN, 32'h0000_0208);
      if (k == 1) xfer_add(1'b1, COEFF_BASE + 16'(64 * 48), 32'h0);
      if (k == 2) xfer_add(1'b0, CAPTURE_BASE, 32'h0);
      ahb_run();
      what = (k == 0) ? "TRAIN" : ((k == 1) ? "COEFF write" : "CAPTURE window read");
      check_response(0, 1'b1, {what, " in the first cycle after a trn reset"});
      first_accepted = !xfer_error[0];
      wait_status(32'h0002_0000, 32'h0002_0000, 4000, "trn up after reset");

      // a training taken against the rules is let finish, so that later checks stay meaningful
      if (first_accepted && k == 0) wait_events(32'hC, 200000, "training done", events);
      ahb_read(ADDR_EVENTS, events, 1'b0, "EVENTS after an idle trn reset");
      if (events[5:0] != 6'h0 && !first_accepted) fail($sformatf("EVENTS %h after an idle trn reset", events));
      clear_events(32'h3F);
    end

    // a window access waiting on clk_trn when the reset comes
    @(negedge clk_fab);
    rst_trn_n = 1'b0;
    ahb_read(WEIGHT_BASE + 16'h10, value, 1'b1, "WEIGHT read with trn entering reset");
    wait_fab(10);
    rst_trn_n = 1'b1;
    wait_status(32'h0002_0000, 32'h0002_0000, 4000, "trn up after reset");
    ahb_read(ADDR_EVENTS, events, 1'b0, "EVENTS after trn reset");
    if (events[5:0] != 6'h0) fail($sformatf("EVENTS %h after a trn reset with no training", events));

    // resets swept across the acknowledge of window reads
    trn_reset_sweep(1'b0);
    trn_reset_sweep(1'b1);

    // training again from known weights, with other DC terms than the training into set 7
    load_weights_from_file();
    for (int o = 0; o < 4; o++) ahb_write(WEIGHT_BASE + 16'(4 * (232 + o)), 32'(1000 * o - 1700), 1'b0, "WEIGHT write");
    ahb_write(ADDR_TRAIN, 32'h0000_0208, 1'b0, "TRAIN into set 8 after trn reset");
    wait_events(32'hC, 200000, "training done", events);
    if (events[EVENT_TRAIN_FAILED]) fail("training into set 8 failed");
    clear_events(32'hC);
    for (int i = 0; i < 244; i++) weights[i] = int'($signed(train_init_words[i]));
    for (int o = 0; o < 4; o++) weights[232 + o] = 1000 * o - 1700;
    model::train(1, TRAIN_SHIFT);
    model::export_set(8);
    check_weights("after training into set 8");

    // Sets 7 and 8 are trained on one capture. The switch from 7 to 8 below shows something only if their outputs
    // differ by more than rounding in most samples, which the DC terms set before the second training ensure.
    distinct = 0;
    for (int n = 3; n < 1536; n++) if (set_distance(7, 8, n) > 16) distinct++;
    $display("note: sets 7 and 8 differ by more than 16 in %0d of 1533 stimulus samples", distinct);
    if (distinct < 1400) fail($sformatf("sets 7 and 8 differ by more than 16 in only %0d of 1533 stimulus samples",
                                        distinct));

    // the stream never stopped and only the targets changed
    if (lost_count != 0) fail($sformatf("%0d samples lost across trn resets", lost_count));
    check_sets('{7, 8, 0, 1, 3, 4, 5, 6, 9, 2}, "set check after trn resets");
    stream_stop();
    wait_stream_done();
    expect_no_loss("trn reset");
  endtask

  // RUN: FAB RESET
  task automatic fab_reset_first_access(string what);
    ahb_release = 3;
    xfer_add(1'b0, ADDR_ID, 32'h0);
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd4);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b0, WEIGHT_BASE, 32'h0);
    ahb_run();
    check_response(0, 1'b0, $sformatf("ID read in the first cycle after %s", what));
    check_response(1, 1'b1, $sformatf("SET_SELECT in the first cycle after %s", what));
    check_response(2, 1'b0, $sformatf("STATUS read in the first cycle after %s", what));
    check_response(3, 1'b1, $sformatf("WEIGHT read in the first cycle after %s", what));
    if (xfer_rdata[0] !== ID_VALUE) fail($sformatf("ID read in the first cycle after %s gave %h", what, xfer_rdata[0]));
    if (!xfer_rdata[2][18]) fail($sformatf("STATUS in the first cycle after %s: %s", what, status_text(xfer_rdata[2])));
  endtask

  task automatic run_reset_fab();
    logic [31:0] events;
    logic [31:0] status;
    longint command_index;
    longint trn_back_index;
    real start;
    int first;
    watchdog_ns = 400000.0;
    power_up();
    load_set(3);
    load_set(4);
    load_set(6);
    select_set(3, 1'b0);
    load_set(0);
    load_weights_from_file();
    observed_stream_start(4);
    capture_and_align(first);

    // reset with training in flight: the datapath keeps its set and the training finishes
    ahb_write(ADDR_TRAIN, 32'h0000_0204, 1'b0, "TRAIN into set 4");
    wait_fab(100);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    wait_fab(20);
    fab_reset_first_access("a fab reset during training");
    wait_status(32'h0007_0000, 32'h0003_0000, 200000, "sync end after fab reset");
    expect_status(32'h0000_0F0F, 32'h0000_0403, "STATUS after fab reset (set 3, capture full, no training)");
    expect_read(ADDR_SET_SELECT, 32'd3, 32'hFFFF_FFFF, "SET_SELECT after fab reset");
    expect_read(ADDR_LOOP_DELAY, 32'd0, 32'hFFFF_FFFF, "LOOP_DELAY after fab reset");
    ahb_read(ADDR_EVENTS, events, 1'b0, "EVENTS after fab reset");
    if (events[1:0] != 2'b0 || events[5:4] != 2'b0) fail($sformatf("EVENTS %h after fab reset", events));
    clear_events(32'h3F);
    if (switch_count != 0) fail("the datapath changed set across a fab reset");
    model::train(1, TRAIN_SHIFT);
    model::export_set(4);
    set_original[4] = 1'b0;
    check_weights("after training across a fab reset");
    select_set(4, 1'b1);

    // reset with a capture running: sync lasts until the capture ends
    ahb_write(ADDR_LOOP_DELAY, 32'd4, 1'b0, "LOOP_DELAY write");
    command_index = tx_index;
    ahb_write(ADDR_CAPTURE, 32'h0, 1'b0, "CAPTURE");
    wait_fab(30);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    wait_fab(8);
    fab_reset_first_access("a fab reset during a capture");

    // trn reset while sync waits for the capture: its RESTORE must wait until the channels are idle
    wait_status(32'h0006_0000, 32'h0006_0000, 400, "sync with trn up before the trn reset");
    @(negedge clk_trn);
    rst_trn_n = 1'b0;
    repeat (8) @(negedge clk_trn);
    rst_trn_n = 1'b1;
    wait_status(32'h0006_0000, 32'h0004_0000, 400, "trn seen down in sync");
    trn_back_index = -1;
    start = $realtime;
    forever begin
      read_status(status);
      if (status[17] && trn_back_index < 0) trn_back_index = tx_index;
      if ((status & 32'h0007_0000) == 32'h0003_0000) break;
      if ($realtime - start > 20000) begin
        fail($sformatf("sync end after fab and trn resets: STATUS %s", status_text(status)));
        break;
      end
    end
    expect_status(32'h0000_0F0F, 32'h0000_0404, "STATUS after fab reset during a capture (capture full)");
    capture_alignment(first, command_index);
    if (first >= 0) begin
      expected_capture(first);
      $display("note: trn up again %0d clk_tx cycles after the capture's last frame",
               trn_back_index - (log_index[first] + 6 * 511));
      if (trn_back_index < log_index[first] + 6 * 511)
        fail($sformatf("trn up again at cycle %0d, before the capture's last frame at cycle %0d ended the sync wait",
                       trn_back_index, log_index[first] + 6 * 511));
    end
    check_capture(2);

    // reset right after a switch: the stream and STATUS must agree
    mon_next = 6;
    ahb_write(ADDR_SET_SELECT, 32'd6, 1'b0, "SET_SELECT 6");
    rst_fab_n = 1'b0;
    wait_fab(6);
    rst_fab_n = 1'b1;
    wait_fab(4);
    wait_status(32'h0007_0000, 32'h0003_0000, 20000, "sync end after fab reset");
    resume_check("after a fab reset during a switch");
    expect_status(32'h0000_0100, 32'h0, "STATUS after fab reset during a switch (no switch pending)");

    // only the target changed
    check_sets('{0, 3, 6, 4}, "set check after fab resets");
    stream_stop();
    wait_stream_done();
    expect_no_loss("fab reset");
  endtask

  // RUN: PHASE
  task automatic run_phase();
    logic [31:0] status;
    watchdog_ns = 100000.0;
    power_up();
    load_set(2);
    select_set(2, 1'b0);
    stream_start(SOURCE_RANDOM, 0, 1000000);
    wait_outputs(40, "stream start");
    expect_no_loss("locked stream");
    expect_status(32'h0008_0000, 32'h0, "STATUS before any drop");

    // tvalid out of phase, at each other frame cycle
    for (int offset = 1; offset < 6; offset++) begin
      @(negedge clk_tx);
      glitch_at = next_send - 6 + offset;
      if (glitch_at <= tx_index) glitch_at += 6;
      wait_outputs(6, "after an out-of-phase tvalid");
      wait_status(32'h0008_0000, 32'h0008_0000, 200, "tvalid dropped flag");
      ahb_write(ADDR_EVENTS, 32'h0008_0000, 1'b0, "EVENTS write of bit 19");
      wait_status(32'h0008_0000, 32'h0, 400, "tvalid dropped flag cleared");
    end
    expect_no_loss("out-of-phase tvalid");

    // upstream restarts two cycles later and two cycles earlier
    for (int shift = 0; shift < 2; shift++) begin
      @(negedge clk_tx);
      next_send = next_send + (shift == 0 ? 2 : -2);
      wait_outputs(30, "after the stream moved");
      $display("note: stream moved by %0d cycles, %0d sample(s) lost", shift == 0 ? 2 : -2, lost_count);
      if (lost_count > 2) fail($sformatf("stream moved by two cycles: %0d samples lost, at most 2 allowed",
                                         lost_count));
      lost_count = 0;
    end
    ahb_write(ADDR_EVENTS, 32'h0008_0000, 1'b0, "EVENTS write of bit 19");
    wait_status(32'h0008_0000, 32'h0, 400, "tvalid dropped flag cleared");

    // a pause, then a restart in another phase and in the same phase
    stream_stop();
    wait_tx(6 * 20);
    stream_start(SOURCE_RANDOM, 0, 60, 3);
    wait_stream_done();
    stream_start(SOURCE_RANDOM, 0, 1000000, 6 * 11);
    wait_outputs(30, "after a pause");
    expect_no_loss("restart after a pause");
    expect_status(32'h0008_0000, 32'h0, "STATUS after restarts with a pause");

    // one missing sample, then the old phase again
    @(negedge clk_tx);
    next_send = next_send + 6;
    wait_outputs(20, "after one missing sample");
    expect_no_loss("one missing sample");
    stream_stop();
    wait_stream_done();
  endtask

  // RUN: FULL SCALE
  task automatic run_fullscale();
    int corners [6];
    watchdog_ns = 120000.0;
    corners = '{-32768, 32767, 0, -1, -32705, 32704};
    for (int i = 0; i < 64; i++) begin
      for (int f = 0; f < 4; f++) scale_words[i][16 * f +: 16] = 16'(corners[(i * (f + 1) + i / 6 + f) % 6]);
    end
    power_up();
    load_set(6);
    load_set(7);
    load_set(8);
    load_set(9);
    select_set(6, 1'b0);
    tx_reset_pulse(20);
    wait_status(32'h0001_0000, 32'h0001_0000, 4000, "tx up after reset");
    stream_start(SOURCE_STIMULUS, 0, 40);
    wait_stream_done();
    stream_start(SOURCE_STIMULUS, 1536, 512);
    wait_stream_done();
    select_set(7, 1'b0);
    stream_start(SOURCE_STIMULUS, 1536, 512);
    wait_stream_done();
    select_set(9, 1'b0);
    stream_start(SOURCE_STIMULUS, 1536, 512);
    wait_stream_done();
    select_set(8, 1'b0);
    stream_start(SOURCE_STIMULUS, 3584, 512);
    wait_stream_done();
    stream_start(SOURCE_SCALE, 0, 128);
    wait_stream_done();
    select_set(9, 1'b0);
    stream_start(SOURCE_SCALE, 0, 128);
    wait_stream_done();
    expect_no_loss("full scale");
    $display("note: %0d outputs, %0d compared with case files", outputs_seen, file_checked);
    if (file_checked < 1900) fail($sformatf("only %0d outputs compared with case files", file_checked));
  endtask

  // RUN: TEST MODE
  // Count fields of the segment, each the pulse count minus one exclusive-ORed with 01.
  function automatic logic [3:0] pulse_segment(int tx_pulses, int trn_pulses);
    return {2'(tx_pulses - 1) ^ 2'b01, 2'(trn_pulses - 1) ^ 2'b01};
  endfunction

  // Waits for the next low phase of clk_shift, 1 ns after its falling edge.
  task automatic shift_low();
    @(negedge shift_phase);
    #1;
  endtask

  // Shifts the segment in through test_si[15], bit 0 first, with four clk_shift cycles.
  task automatic shift_segment(logic [3:0] segment);
    shift_low();
    shift_clock_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      test_si[15] = segment[k];
      shift_low();
    end
    shift_clock_on = 1'b0;
    test_si[15] = 1'b0;
  endtask

  // AHB read in capture, where clk_shift clocks the clk_fab flops. Called in the low phase with clk_shift
  // running, it returns in a later low phase after one clk_shift cycle per bus cycle.
  task automatic shift_read(logic [15:0] address, output logic [31:0] data, output logic error);
    int waits;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    shift_low();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    for (waits = 0; waits < 20 && ahb_hreadyout !== 1'b1; waits++) shift_low();
    if (waits == 20) fail($sformatf("read %h on clk_shift: no response after 20 cycles", address));
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic shift_expect(logic [15:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    logic error;
    shift_read(address, data, error);
    bench_log::response(error, 1'b0, 1'b0, address, what);
    bench_log::value(data, value, mask, address, what);
  endtask

  task automatic pulse_trigger(logic trn, int count);
    repeat (count) begin
      if (trn) test_trn_trigger = 1'b1;
      else test_tx_trigger = 1'b1;
      #(2 * SHIFT_PERIOD);
      test_trn_trigger = 1'b0;
      test_tx_trigger = 1'b0;
      #(2 * SHIFT_PERIOD);
    end
  endtask

  // Counts the samples that reach m_axis over a series of clk_tx bursts.
  task automatic count_bursts(string what);
    @(negedge clk_tx);
    beat_count = 0;
    beat_last = m_axis_tvalid;
    pulse_trigger(1'b0, TEST_TRIGGERS);
    wait_tx(8);
    $display("note: %0d m_axis beats in %0d triggers %s", beat_count, TEST_TRIGGERS, what);
    if (beat_count != TEST_TRIGGERS * TEST_TX_PULSES / 6)
      fail($sformatf("%0d m_axis beats in %0d clk_tx triggers %s, expected %0d for %0d pulses each", beat_count,
                     TEST_TRIGGERS, what, TEST_TRIGGERS * TEST_TX_PULSES / 6, TEST_TX_PULSES));
  endtask

  task automatic run_test_mode();
    watchdog_ns = 40000.0;

    // shift after power-up with every reset asserted, loading the pulse counts
    test_mode = 1'b1;
    #(2 * SHIFT_PERIOD);
    test_se = 1'b1;
    #(SHIFT_PERIOD);
    shift_segment(pulse_segment(TEST_TX_PULSES, TEST_TRN_PULSES));
    #(SHIFT_PERIOD);
    test_se = 1'b0;
    #(2 * SHIFT_PERIOD);
    test_mode = 1'b0;
    power_up();

    // func with a checked stream, then tvalid held high so that every frame carries a sample
    load_set(5);
    select_set(5, 1'b0);
    ahb_write(ADDR_LOOP_DELAY, 32'h5A, 1'b0, "LOOP_DELAY write");
    stream_start(SOURCE_RANDOM, 0, 1000000);
    wait_outputs(24, "stream before test mode");
    stream_stop();
    wait_stream_done();
    expect_no_loss("stream before test mode");
    monitor_on = 1'b0;
    @(negedge clk_tx);
    valid_hold = 1'b1;
    wait_tx(60);
    expect_status(32'h0007_0000, 32'h0003_0000, "STATUS before test mode");

    // capture entered from func keeps the counts of the last shift
    @(negedge clk_fab);
    test_mode = 1'b1;
    #(2 * SHIFT_PERIOD);

    // resets asserted in capture must not act
    rst_tx_n = 1'b0;
    rst_trn_n = 1'b0;
    rst_fab_n = 1'b0;
    #(2 * SHIFT_PERIOD);

    // clk_fab flops on clk_shift, with test_se low so the segment holds
    shift_low();
    shift_clock_on = 1'b1;
    shift_expect(ADDR_LOOP_DELAY, 32'h5A, 32'hFFFF_FFFF, "LOOP_DELAY read on clk_shift in capture");
    shift_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read on clk_shift in capture");
    shift_expect(ADDR_STATUS, 32'h0003_0000, 32'h0007_0000, "STATUS read on clk_shift in capture");
    shift_clock_on = 1'b0;

    // Bursts of the loaded length, after an odd and after an even number of clk_shift cycles in capture, so that a
    // count bit that moves on each capture pulse is seen either way.
    count_bursts("after three clk_shift cycles");
    shift_low();
    shift_clock_on = 1'b1;
    shift_expect(ADDR_LOOP_DELAY, 32'h5A, 32'hFFFF_FFFF, "LOOP_DELAY read on clk_shift between bursts");
    shift_clock_on = 1'b0;
    count_bursts("after four clk_shift cycles");
    pulse_trigger(1'b1, 3);

    // both PLL domains still up, read once the clk_fab synchronizers have had two cycles
    shift_low();
    shift_clock_on = 1'b1;
    shift_expect(ADDR_LOOP_DELAY, 32'h5A, 32'hFFFF_FFFF, "LOOP_DELAY read on clk_shift after the bursts");
    shift_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read on clk_shift after the bursts");
    shift_expect(ADDR_STATUS, 32'h0003_0000, 32'h0007_0000, "STATUS read on clk_shift after the bursts");
    shift_clock_on = 1'b0;

    // back to func through the resets, then a checked stream
    #(SHIFT_PERIOD);
    test_mode = 1'b0;
    valid_hold = 1'b0;
    last_output = 64'h0;
    mon_set = 0;
    power_up();
    select_set(5, 1'b0);
    stream_start(SOURCE_RANDOM, 0, 1000000);
    wait_outputs(24, "stream after test mode");
    stream_stop();
    wait_stream_done();
    expect_no_loss("stream after test mode");
  endtask

  // RUN: CLIP FLAGS
  // Clip set: identity shortcut, no network and one DC term per output, so an output word is its input plus
  // DC[o] and clamps only past the limit. sign 1 gives I outputs +size and Q outputs -size.
  function automatic void make_clip_set(int set, int sign, int size);
    for (int h = 0; h < 8; h++) begin
      b1[set][h] = 0;
      for (int i = 0; i < 24; i++) w1q[set][h][i] = 0;
    end
    for (int o = 0; o < 4; o++) begin
      for (int h = 0; h < 8; h++) w2q[set][o][h] = 0;
      dc[set][o] = (o % 2 == 0) ? sign * size : -sign * size;
    end
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 2; r++) begin
        for (int col = 0; col < 2; col++) shortcut[set][c][r][col] = (r == col) ? 8192 : 0;
      end
    end
    for (int r = 0; r < 6; r++) begin
      for (int m = 0; m < 6; m++) coeff_image[6 * (6 * set + r) + m] = model::encode_word(set, r, m);
    end
    set_original[set] = 1'b0;
  endfunction

  // Input of output o that puts it beyond its limit by the given amount in a clip set (0: exactly at the limit).
  function automatic int clip_input(int set, int o, int beyond);
    if (dc[set][o] > 0) return 32767 - dc[set][o] + beyond;
    return -32768 - dc[set][o] - beyond;
  endfunction

  function automatic logic [63:0] clip_word(int set, logic [3:0] over, int beyond);
    logic [63:0] word;
    for (int o = 0; o < 4; o++) begin
      if (over[o]) word[16 * o +: 16] = 16'(clip_input(set, o, beyond));
      else word[16 * o +: 16] = 16'(stream_random() % 5000);
    end
    return word;
  endfunction

  // Puts a word into the clip stream a few samples ahead and returns the clk_tx cycle of its beat.
  task automatic clip_inject(logic [63:0] word, int ahead, output longint beat_index);
    @(negedge clk_tx);
    #0.01;
    inject_words[stream_position + ahead] = word;
    beat_index = next_send + 6 * ahead + latency;
  endtask

  // Waits until the expected flags have held for two clk_fab cycles and no clear is in flight.
  task automatic clip_settle();
    real ready;
    do begin
      @(negedge clk_fab);
      ready = clip_change[0] > clip_change[1] ? clip_change[0] : clip_change[1];
    end while (clear_end.size() > 0 || $realtime < ready + 2.0 * fab_period);
  endtask

  task automatic clip_status(logic [1:0] flags, string what);
    logic [31:0] status;
    clip_settle();
    ahb_read(ADDR_STATUS, status, 1'b0, {"STATUS read ", what});
    if (status[21:20] !== flags)
      fail($sformatf("%s: clip flags %b, expected %b (%s)", what, status[21:20], flags, status_text(status)));
    for (int c = 0; c < 2; c++) begin
      if (clip_expect[c] >= 0 && clip_expect[c] != int'(flags[c]))
        fail($sformatf("%s: the bench reference gives chain %0d flag %0d", what, c, clip_expect[c]));
      clip_expect[c] = int'(status[20 + c]);
    end
  endtask

  task automatic clip_beat_check(logic [63:0] word, logic [1:0] flags, string what);
    longint beat_index;
    clip_inject(word, 2, beat_index);
    while (tx_index <= beat_index) @(negedge clk_tx);
    clip_status(flags, what);
  endtask

  // A clear may wait while the channel still finishes the clear before it.
  task automatic clip_clear_write(logic [31:0] bits, string what);
    xfer_add(1'b1, ADDR_EVENTS, bits);
    ahb_run();
    check_response(0, 1'b0, what);
  endtask

  // Clears written at offsets around a lone clamped beat, each judged by the rule of clip_resolve. The offset is
  // counted in clk_tx cycles from the end of the write's OKAY cycle to the end of the beat. The channel is never
  // idle for long, so a write cannot be timed on its own: each goes behind a clear of both flags and a clear of
  // the drop flag, and is placed from the end of the first and the time two clears took in the trial before.
  // Every third write clears chain 0 alone, so chain 1 must stay set.
  task automatic collision_sweep();
    string outcomes;
    logic [1:0] chains;
    logic [31:0] status;
    longint beat_index;
    real period;
    real target;
    real channel_time;
    real predicted_end;
    real beat_edge;
    real best_edge;
    real offset;
    real kept_lowest;
    real cleared_highest;
    int best_ahead;
    int must;
    int zones [4];
    zones = '{0, 0, 0, 0};
    outcomes = "";
    kept_lowest = 100.0;
    cleared_highest = -100.0;
    channel_time = 14.0 * fab_period;
    for (int trial = 0; trial < CLIP_TRIALS; trial++) begin
      chains = (trial % 3 == 2) ? 2'b01 : 2'b11;
      period = 2.0 * tx_half;
      target = period * (-4.5 + 8.0 * ((trial * 7) % CLIP_TRIALS) / CLIP_TRIALS);
      wait_tx((trial * 11) % 37);
      xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0 | CLEAR_CLIP1);
      xfer_add(1'b1, ADDR_EVENTS, CLEAR_DROP);
      xfer_add(1'b1, ADDR_EVENTS, chains == 2'b01 ? CLEAR_CLIP0 : CLEAR_CLIP0 | CLEAR_CLIP1);
      xfer_end[0] = -1.0;
      best_edge = 0.0;
      fork
        ahb_run();
        begin
          wait (xfer_end[0] > 0.0);
          @(negedge clk_tx);
          #0.01;
          predicted_end = xfer_end[0] + channel_time;
          best_ahead = -1;
          for (int ahead = 2; ahead < 16; ahead++) begin
            beat_index = next_send + 6 * ahead + latency;
            beat_edge = tx_fall_time + real'(beat_index - tx_index) * period + tx_half;
            if (best_ahead < 0 || (beat_edge - predicted_end - target) ** 2 < (best_edge - predicted_end - target) ** 2) begin
              best_ahead = ahead;
              best_edge = beat_edge;
            end
          end
          inject_words[stream_position + best_ahead] = clip_word(mon_set, 4'b1001, 10 + trial);
        end
      join
      for (int k = 0; k < 3; k++) check_response(k, 1'b0, "clear of the collision sweep");
      channel_time = xfer_end[2] - xfer_end[0];
      while ($realtime < best_edge + period) @(negedge clk_tx);
      if (clip_edge[0] < best_edge - 0.01 || clip_edge[0] > best_edge + 0.01)
        fail($sformatf("sweep write %0d: last clamped beat at %0.3f ns, placed at %0.3f ns", trial, clip_edge[0],
                       best_edge));
      offset = (clip_edge[0] - xfer_end[2]) / period;

      // outcome against the rule
      clip_settle();
      ahb_read(ADDR_STATUS, status, 1'b0, "STATUS read after a sweep write");
      for (int c = 0; c < 2; c++) begin
        if (!chains[c]) must = 1;
        else if (offset <= -fab_period / period) must = 0;
        else if (offset > 2.0) must = 1;
        else must = -1;
        if (must >= 0 && status[20 + c] !== must[0])
          fail($sformatf("clear of %s, chain %0d beat clamped %0.2f clk_tx cycles after the OKAY cycle: flag %b, expected %0d",
                         chains == 2'b01 ? "chain 0" : "both chains", c, offset, status[20 + c], must));
        clip_expect[c] = int'(status[20 + c]);
      end
      outcomes = {outcomes, $sformatf(" %0.2f%s", offset, status[20] ? "K" : "C")};
      if (status[20] && offset < kept_lowest) kept_lowest = offset;
      if (!status[20] && offset > cleared_highest) cleared_highest = offset;
      if (offset <= -fab_period / period) zones[0]++;
      else if (offset <= 0.0) zones[1]++;
      else if (offset <= 2.0) zones[2]++;
      else zones[3]++;
    end
    $display("note: collision sweep (offset, K kept or C cleared):%s", outcomes);
    $display("note: collision sweep: cleared up to %0.2f, kept from %0.2f clk_tx cycles; %0d, %0d, %0d and %0d writes with the beat ending before the OKAY cycle, in it, in the two cycles after it, and later",
             cleared_highest, kept_lowest, zones[0], zones[1], zones[2], zones[3]);
    if (zones[0] < 2 || zones[1] < 4 || zones[2] < 2 || zones[3] < 2)
      fail("collision sweep left a range of offsets untried");
    if (kept_lowest > 99.0 || cleared_highest < -99.0) fail("collision sweep saw only one outcome");
  endtask

  task automatic run_clip();
    string what;
    logic [31:0] status;
    logic [31:0] events;
    longint beat_index;
    watchdog_ns = 40000.0;
    power_up();
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    clip_status(2'b00, "after power-up");
    make_clip_set(4, 1, CLIP_DC);
    make_clip_set(5, -1, CLIP_DC - 1000);
    load_set(4);
    load_set(5);
    select_set(4, 1'b0);
    stream_start(SOURCE_CLIP, 0, 1000000);
    wait_outputs(30, "clip stream start");
    clip_status(2'b00, "in the background stream");

    // words at their limits are not clamped, each word one past its limit sets its own chain's flag
    for (int s = 4; s <= 5; s++) begin
      if (s == 5) select_set(5, 1'b1);
      clip_beat_check(clip_word(s, 4'b1111, 0), 2'b00, $sformatf("set %0d, every word at its limit", s));
      for (int o = 0; o < 4; o++) begin
        what = $sformatf("set %0d, output %0d clamped", s, o);
        clip_beat_check(clip_word(s, 4'(1 << o), 1 + 900 * o), o < 2 ? 2'b01 : 2'b10, what);
        clip_clear_write(o < 2 ? CLEAR_CLIP0 : CLEAR_CLIP1, {"clear after ", what});
        clip_status(2'b00, {"cleared after ", what});
      end
    end

    // both chains in one beat, each flag cleared alone, and a clear with no flag set
    clip_beat_check(clip_word(5, 4'b1001, 40), 2'b11, "both chains clamped in one beat");
    clip_clear_write(CLEAR_CLIP0, "clear of chain 0 alone");
    clip_status(2'b10, "chain 1 after a clear of chain 0");
    clip_clear_write(CLEAR_CLIP1 | CLEAR_DROP, "clear of chain 1 and the drop flag");
    clip_status(2'b00, "after a clear of chain 1");
    clip_clear_write(CLEAR_ALL, "clear with no flag set");
    clip_status(2'b00, "after a clear with no flag set");
    expect_read(ADDR_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after a clear with no flag set");

    // clears while every beat clamps chain 1: the next beat sets the flag again
    clip_inject(clip_word(5, 4'b0100, 300), 2, beat_index);
    for (int n = 3; n < 40; n++) inject_words[stream_position + n] = clip_word(5, 4'b1000, 200 + n);
    while (tx_index <= beat_index) @(negedge clk_tx);
    for (int n = 0; n < 3; n++) begin
      clip_clear_write(CLEAR_CLIP1, "clear while chain 1 keeps clamping");
      wait_tx(5 + 3 * n);
    end
    clip_status(2'b10, "chain 1 after clears during clamped beats");
    wait_outputs(40, "end of the clamped beats");
    clip_clear_write(CLEAR_CLIP1, "clear after the clamped beats");
    clip_status(2'b00, "after the clamped beats and a clear");

    // STATUS shows a clear from the second clk_fab cycle after the OKAY cycle
    for (int gap = 0; gap < 3; gap++) begin
      clip_beat_check(clip_word(5, 4'b1111, 20 + gap), 2'b11, "both chains before a timed clear");
      xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0 | CLEAR_CLIP1);
      for (int k = 0; k < gap; k++) xfer_add_ignored(1'b1, 2'b00, 1'b0, ADDR_STATUS, 32'h0);
      xfer_add(1'b0, ADDR_STATUS, 32'h0);
      ahb_run();
      check_response(0, 1'b0, "clear before a timed STATUS read");
      check_response(gap + 1, 1'b0, "timed STATUS read");
      status = xfer_rdata[gap + 1];
      $display("note: STATUS read %0d clk_fab cycles after the OKAY cycle of a clear shows clip %b", gap,
               status[21:20]);
      if (gap == 2 && status[21:20] != 2'b00)
        fail($sformatf("STATUS read 2 clk_fab cycles after the OKAY cycle of a clear: clip %b", status[21:20]));
      clip_status(2'b00, "after a timed clear");
    end

    // bits 19 to 21 together clear the drop flag and both clip flags
    @(negedge clk_tx);
    glitch_at = next_send - 6 + 3;
    if (glitch_at <= tx_index) glitch_at += 6;
    clip_beat_check(clip_word(5, 4'b0110, 77), 2'b11, "both chains and a drop");
    expect_status(32'h0038_0000, 32'h0038_0000, "drop and both clip flags");
    xfer_add(1'b1, ADDR_EVENTS, CLEAR_ALL);
    xfer_add_ignored(1'b1, 2'b00, 1'b0, ADDR_STATUS, 32'h0);
    xfer_add_ignored(1'b1, 2'b00, 1'b0, ADDR_STATUS, 32'h0);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    ahb_run();
    check_response(0, 1'b0, "EVENTS write of bits 19 to 21");
    if (xfer_rdata[3][21:19] != 3'b000)
      fail($sformatf("STATUS after a write of bits 19 to 21: %s", status_text(xfer_rdata[3])));
    clip_status(2'b00, "after a write of bits 19 to 21");

    // a clear of chain 0 then one of chain 1: the second waits for the first
    clip_beat_check(clip_word(5, 4'b0101, 90), 2'b11, "both chains before two clears");
    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0);
    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP1);
    ahb_run();
    check_response(0, 1'b0, "clear of chain 0");
    check_response(1, 1'b0, "clear of chain 1 right behind");
    $display("note: wait states of two clears back to back: %0d and %0d", xfer_waits[0], xfer_waits[1]);
    if (xfer_waits[1] < 2) fail($sformatf("second clear took %0d wait states, so it did not wait for the first",
                                          xfer_waits[1]));
    clip_status(2'b00, "after two clears back to back");

    // a clear then SET_SELECT: the switch waits for the clear
    clip_beat_check(clip_word(5, 4'b0100, 95), 2'b10, "chain 1 before a clear and a switch");
    mon_next = 4;
    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP1);
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd4);
    ahb_run();
    check_response(0, 1'b0, "clear before SET_SELECT");
    check_response(1, 1'b0, "SET_SELECT behind a clear");
    if (xfer_waits[1] < 2) fail($sformatf("SET_SELECT behind a clear took %0d wait states", xfer_waits[1]));
    finish_switch(4, 1'b1);
    clip_status(2'b00, "after a clear then a switch");

    // SET_SELECT then a clear: refused until the switch is answered, changing nothing
    mon_next = 5;
    ahb_write(ADDR_SET_SELECT, 32'd5, 1'b0, "SET_SELECT 5");
    wait_events(32'h1 << EVENT_SWITCH_DONE, 2000, "switch done", events);
    wait_outputs(8, "after the switch to set 5");
    if (mon_next >= 0) fail("switch to set 5 not seen on m_axis");
    clip_beat_check(clip_word(5, 4'b0010, 33), 2'b01, "chain 0 before a switch and a clear");
    mon_next = 4;
    xfer_add(1'b1, ADDR_SET_SELECT, 32'd4);
    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0 | CLEAR_CLIP1 | 32'h10);
    xfer_add(1'b0, ADDR_EVENTS, 32'h0);
    ahb_run();
    check_response(0, 1'b0, "SET_SELECT 4");
    check_response(1, 1'b1, "clear while a switch is pending");
    check_response(2, 1'b0, "EVENTS read after a refused clear");
    if (!xfer_rdata[2][EVENT_SWITCH_DONE]) fail("a refused clear cleared EVENTS switch done");
    wait_status(32'h0000_010F, 32'h0000_0004, 2000, "switch to set 4 answered");
    wait_outputs(8, "after the switch to set 4");
    if (mon_next >= 0) fail("switch to set 4 not seen on m_axis");
    clip_status(2'b01, "chain 0 after a refused clear");

    // an accepted clear also clears the EVENTS bits written as 1
    clip_clear_write(CLEAR_CLIP0 | 32'h10, "clear with EVENTS switch done");
    expect_read(ADDR_EVENTS, 32'h0, 32'h3F, "EVENTS after a clear with switch done");
    clip_status(2'b00, "after a clear with switch done");

    collision_sweep();
    clip_resets();
    stream_stop();
    wait_stream_done();
    expect_no_loss("clip");
  endtask

  // Each reset alone in mid-traffic, with the flags set, and a clear in the first cycle after it.
  task automatic clip_resets();
    logic [31:0] status;
    longint beat_index;

    // rst_trn_n leaves the flags
    clip_clear_write(CLEAR_CLIP0 | CLEAR_CLIP1, "clear before the resets");
    clip_status(2'b00, "before the resets");
    clip_beat_check(clip_word(mon_set, 4'b0010, 55), 2'b01, "chain 0 before a trn reset");
    @(negedge clk_fab);
    rst_trn_n = 1'b0;
    wait_fab(8);
    clip_status(2'b01, "during a trn reset");
    @(negedge clk_fab);
    rst_trn_n = 1'b1;
    wait_status(32'h0002_0000, 32'h0002_0000, 4000, "trn up after reset");
    clip_status(2'b01, "after a trn reset");

    // a clear in the first cycle after rst_trn_n is taken
    @(negedge clk_fab);
    rst_trn_n = 1'b0;
    wait_fab(12);
    ahb_release = 2;
    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0);
    ahb_run();
    check_response(0, 1'b0, "EVENTS clear in the first cycle after a trn reset");
    clip_status(2'b00, "after a clear in the first cycle after a trn reset");
    wait_status(32'h0002_0000, 32'h0002_0000, 4000, "trn up after reset");

    // rst_fab_n leaves the flags, and a STATUS read shows them from the first cycle after it
    clip_beat_check(clip_word(mon_set, 4'b0100, 66), 2'b10, "chain 1 before a fab reset");
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    clip_inject(clip_word(mon_set, 4'b0001, 44), 2, beat_index);
    while (tx_index <= beat_index) @(negedge clk_tx);
    wait_fab(8);
    ahb_release = 3;
    xfer_add(1'b1, ADDR_EVENTS, CLEAR_ALL);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    ahb_run();
    check_response(0, 1'b1, "EVENTS clear in the first cycle after a fab reset");
    check_response(1, 1'b0, "STATUS read right after a fab reset");
    status = xfer_rdata[1];
    if (!status[18] || status[21:20] != 2'b11)
      fail($sformatf("STATUS right after a fab reset: %s, expected sync and both clip flags", status_text(status)));
    wait_status(32'h0007_0000, 32'h0003_0000, 20000, "sync end after fab reset");
    clip_status(2'b11, "after sync");

    // a clear in flight when rst_fab_n falls still clears its flags
    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0 | CLEAR_CLIP1);
    ahb_run();
    check_response(0, 1'b0, "clear just before a fab reset");
    #(xfer_end[0] + 0.2 * fab_period - $realtime);
    rst_fab_n = 1'b0;
    wait_fab(8);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    wait_status(32'h0007_0000, 32'h0003_0000, 20000, "sync end after fab reset");
    clip_status(2'b00, "after a clear in flight at a fab reset");

    // rst_tx_n clears both flags, and a clear in the first cycle after it is refused
    clip_beat_check(clip_word(mon_set, 4'b0101, 88), 2'b11, "both chains before a tx reset");
    @(negedge clk_tx);
    rst_tx_n = 1'b0;
    wait_tx(30);
    ahb_release = 1;
    xfer_add(1'b1, ADDR_EVENTS, CLEAR_ALL);
    xfer_add(1'b0, ADDR_STATUS, 32'h0);
    ahb_run();
    check_response(0, 1'b1, "EVENTS clear in the first cycle after a tx reset");
    if (xfer_rdata[1][21:20] != 2'b00)
      fail($sformatf("STATUS right after a tx reset: %s, expected both clip flags low", status_text(xfer_rdata[1])));
    wait_status(32'h0001_0000, 32'h0001_0000, 4000, "tx up after reset");
    resume_check("after a tx reset with both clip flags set");
    lost_count = 0;
    clip_status(2'b00, "after a tx reset");

    // a clear cancelled by rst_tx_n leaves the channel free for the next one
    clip_beat_check(clip_word(mon_set, 4'b0001, 99), 2'b01, "chain 0 before a clear and a tx reset");
    xfer_add(1'b1, ADDR_EVENTS, CLEAR_CLIP0);
    ahb_run();
    check_response(0, 1'b0, "clear just before a tx reset");
    #(xfer_end[0] + 0.1 * fab_period - $realtime);
    rst_tx_n = 1'b0;
    wait_tx(20);
    rst_tx_n = 1'b1;
    wait_status(32'h0001_0000, 32'h0001_0000, 4000, "tx up after reset");
    resume_check("after a tx reset with a clear in flight");
    lost_count = 0;
    clip_status(2'b00, "after a tx reset with a clear in flight");
    clip_beat_check(clip_word(mon_set, 4'b1000, 11), 2'b10, "chain 1 after a cancelled clear");
    clip_clear_write(CLEAR_CLIP1, "clear after a cancelled one");
    clip_status(2'b00, "after a clear that follows a cancelled one");
  endtask

  // MAIN
  initial begin
    bench_ready = 1'b0;
    bench_log::errors = 0;
    bench_log::first_error = "";
    random_state = 32'h1234_5678;
    stream_random_state = 32'h2468_ACE1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    bench_log::run_name = test_name;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/";
    if (!$value$plusargs("period_ns=%f", tx_period)) tx_period = 0.8138;
    $timeformat(-9, 1, " ns", 0);

    // inputs
    shift_clock_on = 1'b0;
    test_mode = 1'b0;
    // test_se is free in func (clocking notes, Modes), so two runs hold it high
    test_se = (test_name inside {"capture_train", "conflicts"});
    test_si = 16'h0;
    test_tx_trigger = 1'b0;
    test_trn_trigger = 1'b0;
    rst_tx_n = 1'b0;
    rst_trn_n = 1'b0;
    rst_fab_n = 1'b0;
    s_axis_tdata = 64'h0;
    s_axis_tvalid = 1'b0;
    obs_tdata = 32'h0;
    obs_tuser = 1'b0;
    obs_tvalid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;

    // bench state
    tx_index = 0;
    stream_on = 1'b0;
    stream_source = SOURCE_RANDOM;
    stream_position = 0;
    stream_end = 0;
    next_send = -1;
    glitch_at = -1;
    valid_hold = 1'b0;
    beat_count = 0;
    beat_last = 1'b0;
    for (int i = 0; i < 64; i++) scale_words[i] = 64'h0;
    monitor_on = 1'b0;
    latency = -1;
    mon_set = 0;
    mon_next = -1;
    switch_count = 0;
    outputs_seen = 0;
    lost_count = 0;
    file_checked = 0;
    for (int k = 0; k < 4; k++) begin
      history[k] = 64'h0;
      history_tag[k] = TAG_RESET;
    end
    tx_epoch = 0;
    history_epoch = 0;
    hold_check = 1'b0;
    last_output = 64'h0;
    first_output_index = -1;
    last_output_index = -1;
    rate_outputs = 0;
    log_on = 1'b0;
    obs_on = 1'b0;
    obs_delay = 0;
    obs_order = 0;
    obs_overwrite_after = 0;
    obs_overwrite_index = -1;
    xfer_count = 0;
    ahb_release = 0;
    tx_reset_request = 0;
    tx_release_index = -100;
    rst_tx_previous = 1'b0;
    check_block = -1;
    check_set = -1;
    for (int s = 0; s < 10; s++) set_original[s] = 1'b0;
    for (int i = 0; i < 244; i++) weights[i] = 0;
    for (int c = 0; c < 2; c++) begin
      clip_expect[c] = 0;
      clip_change[c] = 0.0;
      clip_edge[c] = -1.0;
      clip_unsure_edge[c] = -1.0;
      clip_beats[c] = 0;
    end
    clip_judged = 0;
    clear_end.delete();
    clear_chains.delete();
    inject_words.delete();
    tx_rise_time = 0.0;
    tx_fall_time = 0.0;
    tx_half = tx_period / 2.0;
    fab_fall_time = 0.0;

    read_cases_common();
    $display("note: run %s, clk_tx %0.4f ns, cases from %s", test_name, tx_period, case_dir);

    ahb_start = 1'b0;
    bench_ready = 1'b1;
    if (!(test_name inside {"workload", "set_switch", "capture_train", "ahb", "conflicts", "reset_tx", "reset_trn",
                             "reset_fab", "phase", "fullscale", "test_mode", "clip"})) fatal($sformatf("unknown run %s", test_name));
  end

  // One process per run keeps each generated process small
  initial begin
    #1 wait (bench_ready);
    if (test_name == "workload") begin
      run_workload();
      finish_bench();
    end
  end

  initial begin
    #1 wait (bench_ready);
    if (test_name == "set_switch") begin
      run_set_switch();
      finish_bench();
    end
  end

  initial begin
    #1 wait (bench_ready);
    if (test_name == "capture_train") begin
      run_capture_train();
      finish_bench();
    end
  end

  initial begin
    #1 wait (bench_ready);
    if (test_name == "ahb") begin
      run_ahb();
      finish_bench();
    end
  end

  initial begin
    #1 wait (bench_ready);
    if (test_name == "conflicts") begin
      run_conflicts();
      finish_bench();
    end
  end

  initial begin
    #1 wait (bench_ready);
    if (test_name == "reset_tx") begin
      run_reset_tx();
      finish_bench();
    end
  end

  initial begin
    #1 wait (bench_ready);
    if (test_name == "reset_trn") begin
      run_reset_trn();
      finish_bench();
    end
  end

  initial begin
    #1 wait (bench_ready);
    if (test_name == "reset_fab") begin
      run_reset_fab();
      finish_bench();
    end
  end

  initial begin
    #1 wait (bench_ready);
    if (test_name == "phase") begin
      run_phase();
      finish_bench();
    end
  end

  initial begin
    #1 wait (bench_ready);
    if (test_name == "fullscale") begin
      run_fullscale();
      finish_bench();
    end
  end

  initial begin
    #1 wait (bench_ready);
    if (test_name == "test_mode") begin
      run_test_mode();
      finish_bench();
    end
  end

  initial begin
    #1 wait (bench_ready);
    if (test_name == "clip") begin
      run_clip();
      finish_bench();
    end
  end

endmodule
