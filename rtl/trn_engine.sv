// Training engine on clk_trn: commands from clk_fab, eight training lanes, capture reads and set write-back.
module trn_engine (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_enable,      // opens the weight-bank clock gates in scan shift

  // command channel
  input  logic          cmd_valid,
  input  logic [2:0]    cmd_op,
  input  logic [11:0]   cmd_addr,
  input  logic [63:0]   cmd_data,
  output logic          cmd_ready,
  output logic          cmd_done,
  output logic [31:0]   cmd_reply,
  output logic          up,
  output logic          busy_training,

  // capture memory read port
  output logic [5:0]    cap_ren,
  output logic [6:0]    cap_raddr,
  input  logic [383:0]  cap_rdata,

  // coefficient memory write port
  output logic          coef_wen,
  output logic [2:0]    coef_wmacro,
  output logic [5:0]    coef_waddr,
  output logic [63:0]   coef_wdata
);

  localparam logic [2:0] OP_RESTORE = 3'd0;
  localparam logic [2:0] OP_TRAIN = 3'd1;
  localparam logic [2:0] OP_COEF_WRITE = 3'd2;
  localparam logic [2:0] OP_WEIGHT_WRITE = 3'd3;
  localparam logic [2:0] OP_WEIGHT_READ = 3'd4;
  localparam logic [2:0] OP_CAPTURE_READ = 3'd5;

  // lane operand A
  localparam logic [2:0] A_RING = 3'd0;
  localparam logic [2:0] A_GATHER = 3'd1;
  localparam logic [2:0] A_AUX = 3'd2;
  localparam logic [2:0] A_DELTA = 3'd3;
  localparam logic [2:0] A_ACTIVATION = 3'd4;
  localparam logic [2:0] A_ERROR = 3'd5;

  // shared operand B
  localparam logic [2:0] B_FEATURE = 3'd0;
  localparam logic [2:0] B_ACTIVATION = 3'd1;
  localparam logic [2:0] B_ERROR = 3'd2;
  localparam logic [2:0] B_OBS_I = 3'd3;
  localparam logic [2:0] B_OBS_Q = 3'd4;
  localparam logic [2:0] B_ONE = 3'd5;
  localparam logic [2:0] B_TWO = 3'd6;

  localparam logic [1:0] ACC_ADD = 2'd0;
  localparam logic [1:0] ACC_BIAS = 2'd1;
  localparam logic [1:0] ACC_DC = 2'd2;
  localparam logic [1:0] ACC_ZERO = 2'd3;

  // update step shift, added to the learning-rate shift k
  localparam logic [4:0] STEP_BIAS = 5'd0;
  localparam logic [4:0] STEP_W1 = 5'd10;
  localparam logic [4:0] STEP_WIDE = 5'd16;

  // fetch kinds
  localparam logic [1:0] FETCH_NONE = 2'd0;
  localparam logic [1:0] FETCH_WORD = 2'd1;
  localparam logic [1:0] FETCH_OBS = 2'd2;

  localparam logic [6:0] SAMPLE_CYCLES = 7'd78;
  localparam logic [6:0] FLUSH_CYCLES = 7'd24;
  localparam logic [7:0] FIRST_SAMPLE = 8'd3;
  localparam logic [7:0] LAST_SAMPLE = 8'd130;

  typedef enum logic [2:0] {
    S_IDLE,
    S_FLUSH,
    S_SAMPLE,
    S_WRITEBACK,
    S_WALK,
    S_AUX,
    S_CAPTURE
  } state_t;

  // COMMAND INTAKE
  state_t      state;
  logic        ready;
  logic        take;
  logic [2:0]  op;
  logic        capture_half;
  logic [15:0] value;

  assign cmd_ready = cmd_valid && ready && (state == S_IDLE) && (up || cmd_op == OP_RESTORE);
  assign take = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      op <= cmd_op;
      capture_half <= cmd_addr[0];
      value <= cmd_data[15:0];
    end
  end

  // WEIGHT INDEX
  // Index 0 to 191 is W1[h][i] with h = index / 24 and i = index mod 24. With
  // q = index / 8, h = q / 3 and i = 8 (q mod 3) + index mod 8.
  logic [4:0] index_group;
  logic [2:0] index_lane;
  logic [1:0] index_third;
  logic       index_ring;
  logic [2:0] index_local;

  assign index_group = cmd_addr[7:3];
  assign index_ring = (cmd_addr[7:0] < 8'd192);

  always_comb begin
    index_lane = 3'(index_group / 5'd3);
    index_third = 2'(index_group % 5'd3);
    index_local = 3'd0;
    if (!index_ring) begin
      if (cmd_addr[7:0] < 8'd200) begin
        index_lane = cmd_addr[2:0];
        index_local = 3'd4;
      end else if (cmd_addr[7:0] < 8'd232) begin
        index_lane = cmd_addr[2:0];
        index_local = 3'(index_group - 5'd25);
      end else if (cmd_addr[7:0] < 8'd236) begin
        index_lane = {1'b0, cmd_addr[1:0]};
        index_local = 3'd5;
      end else begin
        index_lane = 3'((cmd_addr[7:0] - 8'd236) >> 1);
        index_local = {2'b11, cmd_addr[0]};
      end
    end
  end

  logic [2:0] command_lane;
  logic [2:0] command_local;
  logic [4:0] ring_read_cycle;
  logic [4:0] ring_write_cycle;

  // A walk reads W1[i] at the ring head in walk cycle i and writes it at the
  // ring's write slot in walk cycle (i + 6) mod 24.
  always_ff @(posedge clk) begin
    if (take) begin
      command_lane <= index_lane;
      command_local <= index_local;
      ring_read_cycle <= {index_third, cmd_addr[2:0]};
      ring_write_cycle <= ({index_third, cmd_addr[2:0]} >= 5'd18) ? {index_third, cmd_addr[2:0]} - 5'd18
                                                                   : {index_third, cmd_addr[2:0]} + 5'd6;
    end
  end

  // SEQUENCER
  logic [6:0] count;
  logic [7:0] sample;
  logic [3:0] passes_left;
  logic       final_flush;
  logic       writeback_start;
  logic       writeback_done;
  logic       finish;
  logic       reply_load;
  logic [31:0] reply_value;

  logic       walk_read_hit;
  logic       walk_write_hit;
  logic       walk_read_take;

  assign walk_read_hit = (state == S_WALK) && (op == OP_WEIGHT_READ) && (count[4:0] == ring_read_cycle);
  assign walk_write_hit = (state == S_WALK) && (op == OP_WEIGHT_WRITE) && (count[4:0] == ring_write_cycle);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      ready <= 1'b0;
      up <= 1'b0;
      busy_training <= 1'b0;
      count <= 7'd0;
      writeback_start <= 1'b0;
      finish <= 1'b0;
      walk_read_take <= 1'b0;
    end else begin
      ready <= 1'b1;
      writeback_start <= 1'b0;
      finish <= 1'b0;
      walk_read_take <= walk_read_hit;
      count <= count + 7'd1;
      case (state)
        S_IDLE: begin
          count <= 7'd0;
          if (take) begin
            case (cmd_op)
              OP_RESTORE: begin
                up <= 1'b1;
                finish <= 1'b1;
              end
              OP_TRAIN: begin
                busy_training <= 1'b1;
                state <= S_FLUSH;
              end
              OP_WEIGHT_WRITE, OP_WEIGHT_READ: begin
                if (index_ring) begin
                  state <= S_WALK;
                end else begin
                  state <= S_AUX;
                end
              end
              OP_CAPTURE_READ: begin
                state <= S_CAPTURE;
              end
              default: begin
                finish <= 1'b1;
              end
            endcase
          end
        end

        S_FLUSH: begin
          if (count == FLUSH_CYCLES - 7'd1) begin
            count <= 7'd0;
            if (final_flush) begin
              state <= S_WRITEBACK;
              writeback_start <= 1'b1;
            end else begin
              state <= S_SAMPLE;
            end
          end
        end

        S_SAMPLE: begin
          if (count == SAMPLE_CYCLES - 7'd1) begin
            count <= 7'd0;
            if (sample == LAST_SAMPLE) begin
              state <= S_FLUSH;
            end
          end
        end

        S_WRITEBACK: begin
          if (writeback_done) begin
            state <= S_IDLE;
            busy_training <= 1'b0;
            finish <= 1'b1;
          end
        end

        S_WALK: begin
          if (count == FLUSH_CYCLES) begin
            state <= S_IDLE;
            finish <= 1'b1;
          end
        end

        S_AUX: begin
          if (count == 7'd1) begin
            state <= S_IDLE;
            finish <= 1'b1;
          end
        end

        S_CAPTURE: begin
          if (count == 7'd2) begin
            state <= S_IDLE;
            finish <= 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // The pass and sample counters are set by TRAIN before they are read.
  always_ff @(posedge clk) begin
    if (take && cmd_op == OP_TRAIN) begin
      sample <= FIRST_SAMPLE;
      passes_left <= cmd_data[7:4];
      final_flush <= 1'b0;
    end else if (state == S_SAMPLE && count == SAMPLE_CYCLES - 7'd1) begin
      if (sample == LAST_SAMPLE) begin
        sample <= FIRST_SAMPLE;
        if (passes_left == 4'd0) begin
          final_flush <= 1'b1;
        end else begin
          passes_left <= passes_left - 4'd1;
        end
      end else begin
        sample <= sample + 8'd1;
      end
    end
  end

  assign cmd_done = finish;

  // REPLY
  logic [15:0] read_data;
  logic [63:0] capture_word;

  always_comb begin
    reply_load = 1'b0;
    reply_value = {{16{read_data[15]}}, read_data};
    if (take) begin
      reply_load = 1'b1;
      reply_value = 32'd0;
    end else if (walk_read_take) begin
      reply_load = 1'b1;
    end else if (state == S_AUX && count == 7'd1 && op == OP_WEIGHT_READ) begin
      reply_load = 1'b1;
    end else if (state == S_CAPTURE && count == 7'd2) begin
      reply_load = 1'b1;
      reply_value = capture_half ? capture_word[63:32] : capture_word[31:0];
    end
  end

  // No reset: a reset in the cycles after the acknowledge must not change a
  // reply that clk_fab is about to read. Every command loads it first.
  always_ff @(posedge clk) begin
    if (reply_load) begin
      cmd_reply <= reply_value;
    end
  end

  // TRAINING SCHEDULE
  // Decoded from the step counter and registered, so every control below
  // acts one cycle after its count. Sample steps (count):
  //   0 to 23   forward, W1[h][i] x x[i] from the ring, bias first
  //   28 to 37  output o in lanes 0 to 3: W2[o][h] x a[h] << 6, then S x oI, S x oQ, DC first
  //   42 to 45  backpropagation, W2[o][h] x e[o]
  //   46 to 53  updates of W2, DC, S and B1
  //   54 to 77  update walk of W1, which the next forward walk follows directly
  logic        next_ring_shift;
  logic [2:0]  next_a_select;
  logic [2:0]  next_b_select;
  logic [4:0]  next_index;
  logic [2:0]  next_aux_raddr;
  logic [1:0]  next_acc_mode;
  logic [2:0]  next_load;          // {delta, error, activation}
  logic [4:0]  next_step;
  logic        next_ring_write;
  logic        next_aux_write;
  logic [2:0]  next_aux_waddr;
  logic        next_history_shift;
  logic [1:0]  next_fetch;
  logic [7:0]  next_fetch_index;

  always_comb begin
    next_ring_shift = 1'b0;
    next_a_select = A_RING;
    next_b_select = B_FEATURE;
    next_index = count[4:0];
    next_aux_raddr = 3'd0;
    next_acc_mode = ACC_ADD;
    next_load = 3'b000;
    next_step = STEP_BIAS;
    next_ring_write = 1'b0;
    next_aux_write = 1'b0;
    next_aux_waddr = 3'd0;
    next_history_shift = 1'b0;
    next_fetch = FETCH_NONE;
    next_fetch_index = 8'd0;

    if (state == S_FLUSH) begin
      next_ring_shift = 1'b1;
      if (count < 7'd4) begin
        next_fetch = FETCH_OBS;
        next_fetch_index = 8'(count);
      end
      if ((count >= 7'd5 && count <= 7'd7) || count == FLUSH_CYCLES - 7'd1) begin
        next_history_shift = 1'b1;
      end
    end

    if (state == S_SAMPLE) begin
      if (count <= 7'd23) begin
        next_ring_shift = 1'b1;
        next_a_select = A_RING;
        next_b_select = B_FEATURE;
        next_index = count[4:0];
        next_acc_mode = (count == 7'd0) ? ACC_BIAS : ACC_ADD;
        next_load = (count == 7'd23) ? 3'b001 : 3'b000;
      end else if (count >= 7'd28 && count <= 7'd35) begin
        next_a_select = A_GATHER;
        next_b_select = B_ACTIVATION;
        next_index = 5'(count - 7'd28);
        next_acc_mode = (count == 7'd28) ? ACC_DC : ACC_ADD;
      end else if (count == 7'd36 || count == 7'd37) begin
        next_a_select = A_AUX;
        next_b_select = (count == 7'd36) ? B_OBS_I : B_OBS_Q;
        next_aux_raddr = (count == 7'd36) ? 3'd6 : 3'd7;
        next_load = (count == 7'd37) ? 3'b010 : 3'b000;
      end else if (count >= 7'd42 && count <= 7'd45) begin
        next_a_select = A_AUX;
        next_b_select = B_ERROR;
        next_index = 5'(count - 7'd42);
        next_aux_raddr = 3'(count - 7'd42);
        next_acc_mode = (count == 7'd42) ? ACC_ZERO : ACC_ADD;
        next_load = (count == 7'd45) ? 3'b100 : 3'b000;
      end else if (count >= 7'd46 && count <= 7'd49) begin
        next_a_select = A_ACTIVATION;
        next_b_select = B_ERROR;
        next_index = 5'(count - 7'd46);
        next_acc_mode = ACC_ZERO;
        next_step = STEP_WIDE;
        next_aux_write = 1'b1;
        next_aux_waddr = 3'(count - 7'd46);
      end else if (count == 7'd50) begin
        next_a_select = A_ERROR;
        next_b_select = B_TWO;
        next_acc_mode = ACC_ZERO;
        next_step = STEP_BIAS;
        next_aux_write = 1'b1;
        next_aux_waddr = 3'd5;
      end else if (count == 7'd51 || count == 7'd52) begin
        next_a_select = A_ERROR;
        next_b_select = (count == 7'd51) ? B_OBS_I : B_OBS_Q;
        next_acc_mode = ACC_ZERO;
        next_step = STEP_WIDE;
        next_aux_write = 1'b1;
        next_aux_waddr = (count == 7'd51) ? 3'd6 : 3'd7;
      end else if (count == 7'd53) begin
        next_a_select = A_DELTA;
        next_b_select = B_ONE;
        next_acc_mode = ACC_ZERO;
        next_step = STEP_BIAS;
        next_aux_write = 1'b1;
        next_aux_waddr = 3'd4;
      end else if (count >= 7'd54) begin
        next_ring_shift = 1'b1;
        next_a_select = A_DELTA;
        next_b_select = B_FEATURE;
        next_index = 5'(count - 7'd54);
        next_acc_mode = ACC_ZERO;
        next_step = STEP_W1;
        next_ring_write = 1'b1;
      end

      if (count == 7'd1) begin
        next_fetch = FETCH_WORD;
        next_fetch_index = sample;
      end
      if (count == 7'd8) begin
        next_fetch = FETCH_OBS;
        next_fetch_index = sample + 8'd1;
      end
      if (count == SAMPLE_CYCLES - 7'd1) begin
        next_history_shift = 1'b1;
      end
    end
  end

  // ISSUE STAGE CONTROLS
  logic        issue_ring_shift;
  logic [2:0]  issue_a_select;
  logic [2:0]  issue_b_select;
  logic [4:0]  issue_index;
  logic [2:0]  issue_aux_raddr;
  logic        history_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ring_shift <= 1'b0;
      history_shift <= 1'b0;
    end else begin
      issue_ring_shift <= next_ring_shift;
      history_shift <= next_history_shift;
    end
  end

  always_ff @(posedge clk) begin
    issue_a_select <= next_a_select;
    issue_b_select <= next_b_select;
    issue_index <= next_index;
    issue_aux_raddr <= next_aux_raddr;
  end

  // PIPELINED CONTROLS
  // Stage n acts n cycles after the issue stage: the accumulator in stage 2,
  // its carry resolved in stage 3, results, step shift and old weight read in
  // stage 4, the weight write in stage 6. The lanes register the stage 2 and 4
  // controls themselves, so those leave here a cycle early.
  logic [1:0]  acc_mode [1:1];
  logic [2:0]  load [1:3];
  logic [4:0]  step [1:2];
  logic [4:0]  shift_early;
  logic        ring_write [1:6];
  logic        aux_write [1:6];
  logic [2:0]  aux_waddr [1:6];
  logic [1:0]  issue_acc_mode;
  logic [2:0]  issue_load;
  logic [4:0]  issue_step;
  logic        issue_ring_write;
  logic        issue_aux_write;
  logic [2:0]  issue_aux_waddr;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_load <= 3'b000;
      issue_ring_write <= 1'b0;
      issue_aux_write <= 1'b0;
      for (int n = 1; n <= 3; n++) begin
        load[n] <= 3'b000;
      end
      for (int n = 1; n <= 6; n++) begin
        ring_write[n] <= 1'b0;
        aux_write[n] <= 1'b0;
      end
    end else begin
      issue_load <= next_load;
      issue_ring_write <= next_ring_write;
      issue_aux_write <= next_aux_write;
      load[1] <= issue_load;
      ring_write[1] <= issue_ring_write;
      aux_write[1] <= issue_aux_write;
      for (int n = 2; n <= 3; n++) begin
        load[n] <= load[n - 1];
      end
      for (int n = 2; n <= 6; n++) begin
        ring_write[n] <= ring_write[n - 1];
        aux_write[n] <= aux_write[n - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_acc_mode <= next_acc_mode;
    issue_step <= next_step;
    issue_aux_waddr <= next_aux_waddr;
    acc_mode[1] <= issue_acc_mode;
    step[1] <= issue_step;
    step[2] <= step[1];
    shift_early <= step[2] + {1'b0, value[11:8]};
    aux_waddr[1] <= issue_aux_waddr;
    for (int n = 2; n <= 6; n++) begin
      aux_waddr[n] <= aux_waddr[n - 1];
    end
  end

  // CAPTURE READS
  logic [1:0]  fetch_kind [1:2];
  logic [2:0]  fetch_macro [1:2];
  logic        fetch_half [1:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_ren <= 6'd0;
      cap_raddr <= 7'd0;
      fetch_kind[1] <= FETCH_NONE;
      fetch_kind[2] <= FETCH_NONE;
    end else begin
      cap_ren <= 6'd0;
      fetch_kind[1] <= next_fetch;
      fetch_kind[2] <= fetch_kind[1];
      if (take && cmd_op == OP_CAPTURE_READ) begin
        cap_ren[cmd_addr[10:8]] <= 1'b1;
        cap_raddr <= cmd_addr[7:1];
        fetch_kind[1] <= FETCH_WORD;
      end else if (next_fetch == FETCH_OBS) begin
        cap_ren <= 6'b110000;
        cap_raddr <= next_fetch_index[7:1];
      end else if (next_fetch == FETCH_WORD) begin
        cap_ren[{2'b00, next_fetch_index[7]}] <= 1'b1;
        cap_raddr <= next_fetch_index[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      fetch_macro[1] <= cmd_addr[10:8];
      fetch_half[1] <= cmd_addr[0];
    end else begin
      fetch_macro[1] <= {2'b00, next_fetch_index[7]};
      fetch_half[1] <= next_fetch_index[0];
    end
    fetch_macro[2] <= fetch_macro[1];
    fetch_half[2] <= fetch_half[1];
  end

  logic [63:0] selected_word;
  logic [63:0] observation;

  always_comb begin
    case (fetch_macro[2])
      3'd0:    selected_word = cap_rdata[63:0];
      3'd1:    selected_word = cap_rdata[127:64];
      3'd2:    selected_word = cap_rdata[191:128];
      3'd3:    selected_word = cap_rdata[255:192];
      3'd4:    selected_word = cap_rdata[319:256];
      default: selected_word = cap_rdata[383:320];
    endcase
  end

  assign observation = fetch_half[2] ? {cap_rdata[383:352], cap_rdata[319:288]}
                                     : {cap_rdata[351:320], cap_rdata[287:256]};

  // The pair word doubles as the targets t[o] of the sample under training.
  always_ff @(posedge clk) begin
    if (fetch_kind[2] == FETCH_WORD) begin
      capture_word <= selected_word;
    end
  end

  // FEATURES
  logic [9:0]  feature;
  logic [63:0] current;

  trn_features features (
    .clk        (clk),
    .load       (fetch_kind[2] == FETCH_OBS),
    .observation(observation),
    .shift      (history_shift),
    .index      (issue_index),
    .feature    (feature),
    .current    (current)
  );

  // LANES
  logic [15:0] read_value [8];
  logic [63:0] w2 [8];
  logic [9:0]  activation [8];
  logic [15:0] error [8];
  logic [15:0] b_bus [2];
  logic [15:0] gather [4];

  logic [7:0]  lane_ring_shift;
  logic [7:0]  lane_ring_write;
  logic [7:0]  lane_aux_write;
  logic [2:0]  lane_aux_waddr;
  logic [2:0]  lane_aux_raddr [8];
  logic        lane_write_command;
  logic        lane_read_ring;
  logic [2:0]  lane_select;

  logic        writeback_active;
  logic [2:0]  writeback_lane;
  logic        writeback_read_ring;
  logic [2:0]  writeback_aux_raddr;
  logic [7:0]  writeback_ring_shift;

  // shared operand B, one bus per chain for the shortcut terms
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      case (issue_b_select)
        B_FEATURE:    b_bus[c] = {{6{feature[9]}}, feature};
        B_ACTIVATION: b_bus[c] = {activation[issue_index[2:0]], 6'd0};
        B_ERROR:      b_bus[c] = error[{1'b0, issue_index[1:0]}];
        B_OBS_I:      b_bus[c] = current[32 * c +: 16];
        B_OBS_Q:      b_bus[c] = current[32 * c + 16 +: 16];
        B_ONE:        b_bus[c] = 16'd1;
        default:      b_bus[c] = 16'd2;         // B_TWO
      endcase
    end
  end

  // W2[o][h] of neuron h for output lane o
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      gather[o] = w2[issue_index[2:0]][16 * o +: 16];
    end
  end

  // weight access
  always_comb begin
    for (int h = 0; h < 8; h++) begin
      lane_ring_shift[h] = issue_ring_shift || (state == S_WALK && count < FLUSH_CYCLES)
                        || writeback_ring_shift[h];
      lane_ring_write[h] = ring_write[6] || (walk_write_hit && command_lane == 3'(h));
      lane_aux_write[h] = aux_write[6] || (state == S_AUX && count == 7'd0 && op == OP_WEIGHT_WRITE
                                           && command_lane == 3'(h));
    end
  end

  assign lane_write_command = (state == S_WALK) || (state == S_AUX);
  assign lane_aux_waddr = (state == S_AUX) ? command_local : aux_waddr[6];

  // Each lane decodes its aux read address from its own copy of the
  // command's local index, since one shared address fanned out to all eight
  // lanes' operand registers missed setup.
  logic [2:0]  lane_command_local [8];

  always_ff @(posedge clk) begin
    if (take) begin
      for (int h = 0; h < 8; h++) begin
        lane_command_local[h] <= index_local;
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      if (aux_write[4]) begin
        lane_aux_raddr[h] = aux_waddr[4];
      end else if (writeback_active) begin
        lane_aux_raddr[h] = writeback_aux_raddr;
      end else if (state == S_AUX) begin
        lane_aux_raddr[h] = lane_command_local[h];
      end else begin
        lane_aux_raddr[h] = issue_aux_raddr;
      end
    end
  end

  assign lane_read_ring = writeback_active ? writeback_read_ring : (state == S_WALK);
  assign lane_select = writeback_active ? writeback_lane : command_lane;

  generate
    for (genvar h = 0; h < 8; h++) begin : g_lane
      trn_lane #(
        .OUTPUT_LANE(h < 4)
      ) lane (
        .clk            (clk),
        .scan_enable    (scan_enable),
        .a_select       (issue_a_select),
        .b_operand      (b_bus[h / 2 == 1 ? 1 : 0]),
        .gather_w2      (gather[h % 4]),
        .acc_mode_early (acc_mode[1]),
        .load_early     (load[3]),
        .shift_early    (shift_early),
        .prior_from_ring(ring_write[4]),
        .target         (capture_word[16 * (h % 4) +: 16]),
        .ring_write     (lane_ring_write[h]),
        .aux_write      (lane_aux_write[h]),
        .aux_waddr      (lane_aux_waddr),
        .write_command  (lane_write_command),
        .command_value  (value),
        .ring_shift     (lane_ring_shift[h]),
        .aux_raddr      (lane_aux_raddr[h]),
        .read_ring      (lane_read_ring),
        .read_value     (read_value[h]),
        .w2             (w2[h]),
        .activation     (activation[h]),
        .error          (error[h])
      );
    end
  endgenerate

  // WEIGHT READ
  always_ff @(posedge clk) begin
    read_data <= read_value[lane_select];
  end

  // WRITE-BACK AND COEFFICIENT WRITES
  trn_writeback writeback (
    .clk            (clk),
    .rst            (rst),
    .command_write  (take && cmd_op == OP_COEF_WRITE),
    .command_address(cmd_addr[8:0]),
    .command_data   (cmd_data),
    .start          (writeback_start),
    .target_set     (value[3:0]),
    .active         (writeback_active),
    .done           (writeback_done),
    .lane_select    (writeback_lane),
    .read_ring      (writeback_read_ring),
    .aux_raddr      (writeback_aux_raddr),
    .ring_shift     (writeback_ring_shift),
    .read_data      (read_data),
    .coef_wen       (coef_wen),
    .coef_wmacro    (coef_wmacro),
    .coef_waddr     (coef_waddr),
    .coef_wdata     (coef_wdata)
  );

endmodule
