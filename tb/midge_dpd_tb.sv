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
  localparam logic [31:0] ID_VALUE = 32'h4D44_0100;

  localparam int EVENT_CAPTURE_DONE = 0;
  localparam int EVENT_CAPTURE_FAILED = 1;
  localparam int EVENT_TRAIN_DONE = 2;
  localparam int EVENT_TRAIN_FAILED = 3;
  localparam int EVENT_SWITCH_DONE = 4;
  localparam int EVENT_SWITCH_FAILED = 5;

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
  int errors;
  string first_error;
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
  longint first_output_index;
  longint last_output_index;
  int rate_outputs;

  // OUTPUT LOG (for captures)
  longint log_index [$];
  logic [63:0] log_data [$];
  int log_tag [$];
  logic log_on;

  // OBSERVATION DRIVER
  logic obs_on;
  int obs_delay;
  int obs_order;                     // 0: chain 0 first, 1: alternate by sample
  longint obs_when [$];
  logic [31:0] obs_word [$];
  logic obs_chain [$];

  // AHB TRANSFER LIST
  int xfer_count;
  logic [15:0] xfer_addr [16];
  logic xfer_write [16];
  logic [2:0] xfer_size [16];
  logic [31:0] xfer_wdata [16];
  logic xfer_error [16];
  logic [31:0] xfer_rdata [16];

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 12) $display("ERROR %0t ps [%s] %s", $time, test_name, message);
    if (errors == 13) $display("ERROR (further errors not printed)");
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d error(s) in %s, first: %s", errors, test_name, first_error);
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
    for (int f = 0; f < 4; f++) word[16 * f +: 16] = 16'(int'(sat(longint'(stream_random() % amplitude), 16)));
    return word;
  endfunction

  function automatic logic [63:0] source_word(int source, int position);
    case (source)
      SOURCE_STIMULUS: return stimulus_words[position];
      SOURCE_TRAIN: return train_stimulus_words[position];
      SOURCE_CHECK: return check_stimulus_words[position];
      SOURCE_SCALE: return scale_words[position % 64];
      default: return random_word(20000);
    endcase
  endfunction

  function automatic int source_tag(int source, int position);
    if (source == SOURCE_RANDOM || source == SOURCE_SCALE) return TAG_NONE;
    return 10000 * source + position;
  endfunction

  // Observation of one chain for a transmitted pair (a mild compression with a chain offset).
  function automatic logic [31:0] observe(logic [63:0] word, int chain);
    int value_i;
    int value_q;
    int obs_i;
    int obs_q;
    value_i = field16(word, 2 * chain);
    value_q = field16(word, 2 * chain + 1);
    obs_i = int'(sat(longint'((value_i * 7) / 8 + (value_q >>> 5) + 311 - 97 * chain), 16));
    obs_q = int'(sat(longint'((value_q * 7) / 8 - (value_i >>> 6) - 205 + 53 * chain), 16));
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
      return;
    end
    data = sent_data.pop_front();
    tag = sent_tag.pop_front();
    epoch = sent_epoch.pop_front();
    drop = sent_drop.pop_front();
    void'(sent_index.pop_front());
    if (drop) fail($sformatf("sample sent at cycle %0d while tx was in reset gave an output", index - latency));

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
    expected = infer(mon_set, history[0], history[1], history[2], history[3]);
    match_set = (word === expected);
    match_next = 1'b0;
    expected_next = '0;
    if (mon_next >= 0) begin
      expected_next = infer(mon_next, history[0], history[1], history[2], history[3]);
      match_next = (word === expected_next);
    end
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
  always @(negedge clk_tx) begin
    logic [63:0] word;
    logic in_reset;
    tx_index = tx_index + 1;

    // east stream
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
    end

    // west stream
    in_reset = !rst_tx_n;
    s_axis_tvalid = 1'b0;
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
  end

  // AHB MASTER
  // Drives at the falling edge of clk_fab and samples shortly before the rising edge, with the address phase of
  // the next transfer overlapping the data phase of the current one.
  task automatic ahb_run();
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
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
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
      #(fab_period * 0.4);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      if (ready !== 1'b0 && ready !== 1'b1) fatal("ahb_hreadyout unknown");
      if (data_item < 0) begin
        if (!ready) fail("ahb_hreadyout low with no transfer in its data phase");
        if (response) fail("ahb_hresp high with no transfer in its data phase");
        if (ready) begin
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
        if (response && !error_first) fail($sformatf("one-cycle ERROR response at %h", xfer_addr[data_item]));
        if (!response && error_first) fail($sformatf("OKAY after an ERROR first cycle at %h", xfer_addr[data_item]));
        wait_cycles = 0;
        error_first = 1'b0;
        if (address_item < xfer_count) begin
          data_item = address_item;
          address_item++;
        end else begin
          data_item = -1;
        end
      end
    end
    xfer_count = 0;
  endtask

  function automatic void xfer_add(logic write, logic [15:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    xfer_addr[xfer_count] = address;
    xfer_write[xfer_count] = write;
    xfer_wdata[xfer_count] = data;
    xfer_size[xfer_count] = size;
    xfer_error[xfer_count] = 1'b0;
    xfer_rdata[xfer_count] = '0;
    xfer_count++;
  endfunction

  function automatic string access_name(logic write, logic [15:0] address);
    return $sformatf("%s %h", write ? "write" : "read", address);
  endfunction

  function automatic void check_response(int item, logic expect_error, string what);
    if (xfer_error[item] !== expect_error) begin
      fail($sformatf("%s (%s): got %s, expected %s", what, access_name(xfer_write[item], xfer_addr[item]),
                     xfer_error[item] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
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
    if ((data & mask) !== (value & mask)) fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data,
                                                          address, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status, 1'b0, "STATUS read");
  endtask

  function automatic string status_text(logic [31:0] status);
    return $sformatf("active %0d pending %0d switch %0b capture %0d training %0b target %0d tx %0b trn %0b sync %0b drop %0b",
                     status[3:0], status[7:4], status[8], status[10:9], status[11], status[15:12], status[16],
                     status[17], status[18], status[19]);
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
    if ((status & mask) != value) fail($sformatf("%s: STATUS %h (%s), expected %h under mask %h", what, status,
                                                 status_text(status), value, mask));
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
    logic [31:0] events;
    logic [31:0] status;
    if (streaming && set != mon_set) mon_next = set;
    if (!streaming) mon_set = set;
    ahb_write(ADDR_SET_SELECT, 32'(set), 1'b0, $sformatf("SET_SELECT %0d", set));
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
    decode_set(set);
    set_original[set] = 1'b0;
    check_block = block;
    check_set = set;
  endfunction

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
    wait_status(32'h0007_0000, 32'h0003_0000, 4000, "start-up restore");
    monitor_on = 1'b1;
    hold_check = 1'b1;
  endtask

  task automatic tx_reset_pulse(int cycles);
    @(negedge clk_tx);
    rst_tx_n = 1'b0;
    tx_epoch++;
    hold_check = 1'b0;
    repeat (cycles) @(negedge clk_tx);
    rst_tx_n = 1'b1;
    if (m_axis_tdata !== 64'h0) fail($sformatf("m_axis_tdata %h at the end of a tx reset, expected zero", m_axis_tdata));
    last_output = 64'h0;
    hold_check = 1'b1;
  endtask

  // CASE FILES
  task automatic read_cases_common();
    $readmemh({case_dir, "coeff_image.hex"}, coeff_image);
    for (int s = 0; s < 10; s++) begin
      decode_set(s);
      set_original[s] = 1'b1;
    end
    $readmemh({case_dir, "stimulus.hex"}, stimulus_words);
    for (int s = 0; s < 10; s++) begin
      $readmemh({case_dir, $sformatf("expect_set%0d.hex", s)}, file_words);
      for (int n = 0; n < 4096; n++) expect_words[4096 * s + n] = file_words[n];
    end
  endtask

  task automatic read_cases_training();
    $readmemh({case_dir, "train_stimulus.hex"}, train_stimulus_words);
    $readmemh({case_dir, "train_expect.hex"}, train_expect_words);
    $readmemh({case_dir, "train_obs.hex"}, train_obs_words);
    $readmemh({case_dir, "train_init_weights.hex"}, train_init_words);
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
        word = infer(s, stimulus_words[n], n > 0 ? stimulus_words[n - 1] : 64'h0, n > 1 ? stimulus_words[n - 2] : 64'h0,
                     n > 2 ? stimulus_words[n - 3] : 64'h0);
        if (word !== expect_words[4096 * s + n]) mismatches++;
      end
    end
    if (mismatches != 0) fatal($sformatf("bench reference differs from the model cases in %0d samples", mismatches));
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int count;
    real msps;
    watchdog_ns = 60000.0;
    check_reference(4096);
    power_up();
    load_set(3);
    select_set(3, 1'b0);
    count = 4096;
    first_output_index = -1;
    rate_outputs = 0;
    stream_start(SOURCE_STIMULUS, 0, count);
    wait_stream_done();
    if (outputs_seen != count) fail($sformatf("%0d outputs for %0d samples", outputs_seen, count));
    if (file_checked != count) fail($sformatf("%0d of %0d outputs compared with the case file", file_checked, count));
    expect_no_loss("workload");
    expect_status(32'h000F_FFFF, 32'h0003_0003, "STATUS after the workload");
    msps = 1000.0 * (rate_outputs - 1) / (real'(last_output_index - first_output_index) * tx_period);
    $display("FIGURE msps %0.2f", msps);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  task automatic run_set_switch();
    fail("run set_switch is not written");
  endtask

  task automatic run_capture_train();
    fail("run capture_train is not written");
  endtask

  task automatic run_ahb();
    fail("run ahb is not written");
  endtask

  task automatic run_conflicts();
    fail("run conflicts is not written");
  endtask

  task automatic run_reset_tx();
    fail("run reset_tx is not written");
  endtask

  task automatic run_reset_trn();
    fail("run reset_trn is not written");
  endtask

  task automatic run_reset_fab();
    fail("run reset_fab is not written");
  endtask

  task automatic run_phase();
    fail("run phase is not written");
  endtask

  task automatic run_fullscale();
    fail("run fullscale is not written");
  endtask

  // MAIN
  initial begin
    errors = 0;
    first_error = "";
    random_state = 32'h1234_5678;
    stream_random_state = 32'h2468_ACE1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/";

    // inputs
    clk_shift = 1'b0;
    test_mode = 1'b0;
    test_se = 1'b0;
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
    xfer_count = 0;
    check_block = -1;
    check_set = -1;
    for (int s = 0; s < 10; s++) set_original[s] = 1'b0;
    for (int i = 0; i < 244; i++) weights[i] = 0;

    read_cases_common();
    $display("note: run %s, clk_tx %0.4f ns, cases from %s", test_name, tx_period, case_dir);

    case (test_name)
      "workload": run_workload();
      "set_switch": run_set_switch();
      "capture_train": run_capture_train();
      "ahb": run_ahb();
      "conflicts": run_conflicts();
      "reset_tx": run_reset_tx();
      "reset_trn": run_reset_trn();
      "reset_fab": run_reset_fab();
      "phase": run_phase();
      "fullscale": run_fullscale();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
