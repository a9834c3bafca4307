// AHB-Lite register file that owns the sets and memories and drives the three command channels.
module ahb_regs (
  input  logic        clk,
  input  logic        rst,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // levels from clk_tx and clk_trn
  input  logic        tx_up,
  input  logic        trn_up,
  input  logic        tx_drop,
  input  logic [1:0]  tx_clip,

  // tx set channel
  output logic        txset_req,
  output logic [5:0]  txset_data,    // {op, set}
  input  logic        txset_ack,
  input  logic        txset_busy,
  input  logic [5:0]  txset_reply,   // {capture running, capture valid, set}

  // tx capture channel
  output logic        capture_req,
  output logic [7:0]  capture_data,  // loop delay
  input  logic        capture_ack,
  input  logic        capture_busy,

  // trn channel
  output logic        trn_req,
  output logic [78:0] trn_data,      // {op, addr, data}
  input  logic        trn_ack,
  input  logic        trn_busy,
  input  logic [31:0] trn_reply
);

  localparam logic [31:0] BLOCK_ID = 32'h4D44_0102;  // release 1.2
  localparam logic [3:0]  LAST_SET = 4'd9;

  // register offsets (haddr[4:2])
  localparam logic [2:0] REG_ID         = 3'd0;
  localparam logic [2:0] REG_STATUS     = 3'd1;
  localparam logic [2:0] REG_EVENTS     = 3'd2;
  localparam logic [2:0] REG_SET_SELECT = 3'd3;
  localparam logic [2:0] REG_CAPTURE    = 3'd4;
  localparam logic [2:0] REG_LOOP_DELAY = 3'd5;
  localparam logic [2:0] REG_TRAIN      = 3'd6;

  // capture memory state
  localparam logic [1:0] CAPTURE_IDLE    = 2'd0;
  localparam logic [1:0] CAPTURE_FILLING = 2'd1;
  localparam logic [1:0] CAPTURE_FULL    = 2'd2;
  localparam logic [1:0] CAPTURE_READING = 2'd3;

  // tx set channel ops
  localparam logic [1:0] TX_RESTORE    = 2'd0;
  localparam logic [1:0] TX_SWITCH     = 2'd1;
  localparam logic [1:0] TX_QUERY      = 2'd2;
  localparam logic [1:0] TX_CLEAR      = 2'd3;  // mask {0, chain 1, chain 0, drop} in the set field

  // trn channel ops
  localparam logic [2:0] TRN_RESTORE      = 3'd0;
  localparam logic [2:0] TRN_TRAIN        = 3'd1;
  localparam logic [2:0] TRN_COEF_WRITE   = 3'd2;
  localparam logic [2:0] TRN_WEIGHT_WRITE = 3'd3;
  localparam logic [2:0] TRN_WEIGHT_READ  = 3'd4;
  localparam logic [2:0] TRN_CAPTURE_READ = 3'd5;

  // address kinds
  localparam logic [2:0] KIND_NONE    = 3'd0;
  localparam logic [2:0] KIND_REG     = 3'd1;
  localparam logic [2:0] KIND_COEFF   = 3'd2;
  localparam logic [2:0] KIND_WEIGHT  = 3'd3;
  localparam logic [2:0] KIND_CAPTURE = 3'd4;

  // bus states
  localparam logic [2:0] BUS_IDLE   = 3'd0;
  localparam logic [2:0] BUS_WRITE  = 3'd1;  // write data phase, decided here
  localparam logic [2:0] BUS_WINDOW = 3'd2;  // waiting for clk_trn
  localparam logic [2:0] BUS_ERROR1 = 3'd3;
  localparam logic [2:0] BUS_ERROR2 = 3'd4;

  // LEVEL SYNCHRONIZERS
  logic tx_up_seen;
  logic trn_up_seen;
  logic drop_seen;
  logic [1:0] clip_seen;

  cdc_sync #(
    .WIDTH(5)
  ) u_level_sync (
    .clk(clk),
    .d  ({tx_clip, tx_up, trn_up, tx_drop}),
    .q  ({clip_seen, tx_up_seen, trn_up_seen, drop_seen})
  );

  // OWNERSHIP STATE
  logic       sync;            // after reset, until the tx state is read back
  logic       sync_readback;   // channels idle, reading back
  logic [3:0] active_set;
  logic [3:0] pending_set;
  logic       switch_pending;
  logic [1:0] capture_state;
  logic       training_busy;
  logic [11:0] train_value;    // {shift, passes - 1, target}
  logic [7:0] loop_delay;
  logic [5:0] events;
  logic [31:0] coeff_low;      // staged low half of a coefficient word

  logic [3:0] train_target;

  assign train_target = train_value[3:0];

  // CHANNELS
  logic        txset_start;
  logic [5:0]  txset_start_data;
  logic        txset_cancel;
  logic        txset_ready;
  logic        txset_done;
  logic        txset_cancelled;
  logic [5:0]  txset_reply_seen;

  logic        capture_start;
  logic        capture_cancel;
  logic        capture_ready;
  logic        capture_done;
  logic        capture_cancelled;
  logic        capture_reply_unused;

  logic        trn_start;
  logic [78:0] trn_start_data;
  logic        trn_cancel;
  logic        trn_ready;
  logic        trn_done;
  logic        trn_cancelled;
  logic [31:0] trn_reply_seen;

  cdc_hs_src #(
    .DATA_WIDTH (6),
    .REPLY_WIDTH(6)
  ) u_txset_src (
    .clk       (clk),
    .rst       (rst),
    .start     (txset_start),
    .start_data(txset_start_data),
    .cancel    (txset_cancel),
    .ready     (txset_ready),
    .done      (txset_done),
    .cancelled (txset_cancelled),
    .reply     (txset_reply_seen),
    .req       (txset_req),
    .req_data  (txset_data),
    .ack       (txset_ack),
    .busy      (txset_busy),
    .ack_data  (txset_reply)
  );

  cdc_hs_src #(
    .DATA_WIDTH (8),
    .REPLY_WIDTH(1)
  ) u_capture_src (
    .clk       (clk),
    .rst       (rst),
    .start     (capture_start),
    .start_data(loop_delay),
    .cancel    (capture_cancel),
    .ready     (capture_ready),
    .done      (capture_done),
    .cancelled (capture_cancelled),
    .reply     (capture_reply_unused),
    .req       (capture_req),
    .req_data  (capture_data),
    .ack       (capture_ack),
    .busy      (capture_busy),
    .ack_data  (1'b0)
  );

  cdc_hs_src #(
    .DATA_WIDTH (79),
    .REPLY_WIDTH(32)
  ) u_trn_src (
    .clk       (clk),
    .rst       (rst),
    .start     (trn_start),
    .start_data(trn_start_data),
    .cancel    (trn_cancel),
    .ready     (trn_ready),
    .done      (trn_done),
    .cancelled (trn_cancelled),
    .reply     (trn_reply_seen),
    .req       (trn_req),
    .req_data  (trn_data),
    .ack       (trn_ack),
    .busy      (trn_busy),
    .ack_data  (trn_reply)
  );

  // Commands in flight are read back from the held request data
  logic [1:0] txset_op;
  logic [2:0] trn_op;

  assign txset_op = txset_data[5:4];
  assign trn_op = trn_data[78:76];

  // A domain seen down cancels every command but RESTORE, which is the one it waits for
  assign txset_cancel = !tx_up_seen && (txset_op != TX_RESTORE);
  assign capture_cancel = !tx_up_seen;
  assign trn_cancel = !trn_up_seen && (trn_op != TRN_RESTORE);

  // ADDRESS PHASE DECODE
  logic       transfer;
  logic       size_ok;
  logic [2:0] kind;
  logic [3:0] row_set;         // set of a coefficient row, 10 for the spare rows

  assign transfer = hsel && htrans[1] && hready;
  assign size_ok = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign row_set = 4'(haddr[11:6] / 6'd6);

  always_comb begin
    kind = KIND_NONE;
    if (!size_ok) begin
      kind = KIND_NONE;
    end else if ((haddr[15:5] == 11'd0) && (haddr[4:2] <= REG_TRAIN)) begin
      kind = KIND_REG;
    end else if ((haddr[15:12] == 4'h1) && (haddr[5:3] <= 3'd5)) begin
      kind = KIND_COEFF;
    end else if ((haddr[15:10] == 6'b0010_00) && (haddr[9:2] <= 8'd243)) begin
      kind = KIND_WEIGHT;
    end else if ((haddr[15:13] == 3'b010) && (haddr[12:10] <= 3'd5)) begin
      kind = KIND_CAPTURE;
    end
  end

  // READ DECISION
  // Reads are decided in the address phase, so register reads need no wait state.
  logic [31:0] status;
  logic [31:0] register_value;
  logic        read_refused;
  logic        read_window;

  assign status = {10'd0, clip_seen, drop_seen, sync, trn_up_seen, tx_up_seen, train_target, training_busy, capture_state,
                   switch_pending, pending_set, active_set};

  always_comb begin
    case (haddr[4:2])
      REG_ID:         register_value = BLOCK_ID;
      REG_STATUS:     register_value = status;
      REG_EVENTS:     register_value = {26'd0, events};
      REG_SET_SELECT: register_value = {28'd0, active_set};
      REG_LOOP_DELAY: register_value = {24'd0, loop_delay};
      REG_TRAIN:      register_value = {20'd0, train_value};
      default:        register_value = 32'd0;
    endcase
  end

  always_comb begin
    read_refused = 1'b0;
    read_window = 1'b0;
    case (kind)
      KIND_REG: begin
        read_refused = (haddr[4:2] == REG_CAPTURE) || (sync && (haddr[4:2] != REG_ID) && (haddr[4:2] != REG_STATUS));
      end
      KIND_WEIGHT: begin
        read_refused = sync || training_busy || !trn_up_seen;
        read_window = 1'b1;
      end
      KIND_CAPTURE: begin
        read_refused = sync || !trn_up_seen || (capture_state == CAPTURE_FILLING) ||
                       (capture_state == CAPTURE_READING);
        read_window = 1'b1;
      end
      default: begin
        read_refused = 1'b1;
      end
    endcase
  end

  // ADDRESS PHASE REGISTERS
  logic [2:0]  bus_state;
  logic        bus_accept;     // a transfer is sampled in this cycle
  logic [2:0]  kind_q;
  logic        write_q;
  logic [12:2] addr_q;
  logic [3:0]  row_set_q;

  assign bus_accept = transfer && ((bus_state == BUS_IDLE) || (bus_state == BUS_ERROR2));

  always_ff @(posedge clk) begin
    if (bus_accept) begin
      kind_q <= kind;
      write_q <= hwrite;
      addr_q <= haddr[12:2];
      row_set_q <= row_set;
    end
  end

  // WRITE DECISION
  // Writes take one wait state, because the rules depend on hwdata and an ERROR must begin in the first data
  // cycle. A command that needs a busy channel waits for it and is decided again in every cycle.
  logic [2:0] reg_q;
  logic [3:0] write_set;
  logic       clear_flags;     // EVENTS write with any of bits 19 to 21
  logic       write_refused;
  logic       write_waits;     // accepted once its channel is ready
  logic       write_window;    // goes on to clk_trn
  logic       coeff_refused;

  assign reg_q = addr_q[4:2];
  assign write_set = hwdata[3:0];
  assign clear_flags = |hwdata[21:19];
  assign coeff_refused = (row_set_q == active_set) || (switch_pending && (row_set_q == pending_set)) ||
                         training_busy || !trn_up_seen;

  always_comb begin
    write_refused = 1'b0;
    write_waits = 1'b0;
    write_window = 1'b0;
    case (kind_q)
      KIND_REG: begin
        case (reg_q)
          REG_EVENTS: begin
            write_refused = sync || (clear_flags && (switch_pending || !tx_up_seen));
            write_waits = clear_flags && !txset_ready;
          end
          REG_SET_SELECT: begin
            write_refused = sync || (write_set > LAST_SET) || switch_pending || !tx_up_seen ||
                            (training_busy && (write_set == train_target));
            write_waits = !txset_ready;
          end
          REG_CAPTURE: begin
            write_refused = sync || (capture_state == CAPTURE_FILLING) || (capture_state == CAPTURE_READING) ||
                            training_busy || !tx_up_seen;
            write_waits = !capture_ready;
          end
          REG_LOOP_DELAY: begin
            write_refused = sync;
          end
          REG_TRAIN: begin
            write_refused = sync || (write_set > LAST_SET) || (write_set == active_set) ||
                            (switch_pending && (write_set == pending_set)) || training_busy ||
                            (capture_state != CAPTURE_FULL) || !trn_up_seen;
            write_waits = !trn_ready;
          end
          default: begin
            write_refused = 1'b1;
          end
        endcase
      end
      KIND_COEFF: begin
        write_refused = sync || coeff_refused;
        write_window = addr_q[2];
      end
      KIND_WEIGHT: begin
        write_refused = sync || training_busy || !trn_up_seen;
        write_window = 1'b1;
      end
      default: begin
        write_refused = 1'b1;
      end
    endcase
  end

  logic write_accept;
  logic reg_write;

  assign write_accept = (bus_state == BUS_WRITE) && !write_refused && !write_waits;
  assign reg_write = write_accept && (kind_q == KIND_REG);

  // WINDOW COMMAND
  logic       window_sent;
  logic       window_start;
  logic [2:0] window_op;
  logic [11:0] window_addr;
  logic [63:0] window_data;

  always_comb begin
    window_op = TRN_CAPTURE_READ;
    window_addr = {1'b0, addr_q[12:2]};
    window_data = 64'd0;
    if (kind_q == KIND_COEFF) begin
      window_op = TRN_COEF_WRITE;
      window_addr = {3'd0, addr_q[11:6], addr_q[5:3]};
      window_data = {hwdata, coeff_low};
    end else if (kind_q == KIND_WEIGHT) begin
      window_op = write_q ? TRN_WEIGHT_WRITE : TRN_WEIGHT_READ;
      window_addr = {4'd0, addr_q[9:2]};
      window_data = {48'd0, hwdata[15:0]};
    end
  end

  // BUS STATE
  logic [2:0] bus_next;

  always_comb begin
    bus_next = bus_state;
    case (bus_state)
      BUS_WRITE: begin
        if (write_refused) begin
          bus_next = BUS_ERROR1;
        end else if (!write_waits) begin
          bus_next = write_window ? BUS_WINDOW : BUS_IDLE;
        end
      end
      BUS_WINDOW: begin
        if (trn_cancelled || (!window_sent && !trn_up_seen)) begin
          bus_next = BUS_ERROR1;
        end else if (window_sent && trn_done) begin
          bus_next = BUS_IDLE;
        end
      end
      BUS_ERROR1: begin
        bus_next = BUS_ERROR2;
      end
      default: begin  // IDLE and ERROR2
        if (bus_accept && hwrite) begin
          bus_next = BUS_WRITE;
        end else if (bus_accept && read_refused) begin
          bus_next = BUS_ERROR1;
        end else if (bus_accept && read_window) begin
          bus_next = BUS_WINDOW;
        end else begin
          bus_next = BUS_IDLE;
        end
      end
    endcase
  end

  // While clk_fab is in reset the bus is answered as in sync, so that an access in the cycles between rst_fab_n
  // rising and the synchronized release is decided rather than lost. A data phase that the reset cuts short ends
  // with ERROR.
  logic reset_refused;

  assign reset_refused = transfer && (hwrite || read_refused || read_window);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_sent <= 1'b0;
      if (!hreadyout && !hresp) begin
        bus_state <= BUS_ERROR1;
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (!hreadyout) begin
        bus_state <= BUS_ERROR2;
        hreadyout <= 1'b1;
        hresp <= 1'b1;
      end else if (reset_refused) begin
        bus_state <= BUS_ERROR1;
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else begin
        bus_state <= BUS_IDLE;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end else begin
      bus_state <= bus_next;
      hreadyout <= (bus_next == BUS_IDLE) || (bus_next == BUS_ERROR2);
      hresp <= (bus_next == BUS_ERROR1) || (bus_next == BUS_ERROR2);
      if (bus_state != BUS_WINDOW) begin
        window_sent <= 1'b0;
      end else if (window_start) begin
        window_sent <= 1'b1;
      end
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (transfer && !hwrite && (kind == KIND_REG) && (rst || bus_accept)) begin
      hrdata <= register_value;
    end else if ((bus_state == BUS_WINDOW) && window_sent && trn_done) begin
      hrdata <= trn_reply_seen;
    end
  end

  // COEFFICIENT LOW HALF
  always_ff @(posedge clk) begin
    if (write_accept && (kind_q == KIND_COEFF) && !addr_q[2]) begin
      coeff_low <= hwdata;
    end
  end

  // SYNC STATE
  // After reset the channels must first go idle, so that commands still in flight finish in their domains.
  logic query_start;
  logic query_final;           // the capture has stopped, so the reply stands

  assign query_start = sync_readback && tx_up_seen && txset_ready;
  assign query_final = sync && txset_done && (txset_op == TX_QUERY) && !txset_reply_seen[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      sync <= 1'b1;
      sync_readback <= 1'b0;
    end else if (sync && !sync_readback) begin
      sync_readback <= txset_ready && capture_ready && trn_ready;
    end else if (query_final) begin
      sync <= 1'b0;
      sync_readback <= 1'b0;
    end else if (sync && !txset_req && !tx_up_seen) begin
      sync <= 1'b0;
      sync_readback <= 1'b0;
    end
  end

  // COMMAND STARTS
  logic tx_restore;
  logic trn_restore;

  assign tx_restore = !tx_up_seen && txset_ready && !(sync && !sync_readback);
  assign trn_restore = !trn_up_seen && trn_ready && !(sync && !sync_readback);

  always_comb begin
    txset_start = 1'b0;
    txset_start_data = {TX_RESTORE, active_set};
    if (tx_restore) begin
      txset_start = 1'b1;
    end else if (reg_write && (reg_q == REG_SET_SELECT)) begin
      txset_start = 1'b1;
      txset_start_data = {TX_SWITCH, write_set};
    end else if (reg_write && (reg_q == REG_EVENTS) && clear_flags) begin
      txset_start = 1'b1;
      txset_start_data = {TX_CLEAR, 1'b0, hwdata[21:19]};
    end else if (query_start) begin
      txset_start = 1'b1;
      txset_start_data = {TX_QUERY, 4'd0};
    end
  end

  assign capture_start = reg_write && (reg_q == REG_CAPTURE);

  assign window_start = (bus_state == BUS_WINDOW) && !window_sent && trn_up_seen && trn_ready;

  always_comb begin
    trn_start = 1'b0;
    trn_start_data = {TRN_RESTORE, 12'd0, 64'd0};
    if (trn_restore) begin
      trn_start = 1'b1;
    end else if (reg_write && (reg_q == REG_TRAIN)) begin
      trn_start = 1'b1;
      trn_start_data = {TRN_TRAIN, 12'd0, 52'd0, hwdata[11:0]};
    end else if (window_start) begin
      trn_start = 1'b1;
      trn_start_data = {window_op, window_addr, window_data};
    end
  end

  // SET SELECTION
  always_ff @(posedge clk) begin
    if (rst) begin
      active_set <= 4'd0;
      pending_set <= 4'd0;
      switch_pending <= 1'b0;
    end else begin
      if (reg_write && (reg_q == REG_SET_SELECT)) begin
        pending_set <= write_set;
        switch_pending <= 1'b1;
      end else if (txset_done && (txset_op == TX_SWITCH)) begin
        active_set <= pending_set;
        switch_pending <= 1'b0;
      end else if (txset_cancelled && (txset_op == TX_SWITCH)) begin
        switch_pending <= 1'b0;
      end
      if (query_final) begin
        active_set <= txset_reply_seen[3:0];
      end
    end
  end

  // CAPTURE AND TRAINING
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_state <= CAPTURE_IDLE;
      training_busy <= 1'b0;
      train_value <= 12'd0;
      loop_delay <= 8'd0;
    end else begin
      if (capture_start) begin
        capture_state <= CAPTURE_FILLING;
      end else if (capture_done) begin
        capture_state <= CAPTURE_FULL;
      end else if (capture_cancelled) begin
        capture_state <= CAPTURE_IDLE;
      end else if (reg_write && (reg_q == REG_TRAIN)) begin
        capture_state <= CAPTURE_READING;
      end else if ((trn_done || trn_cancelled) && (trn_op == TRN_TRAIN)) begin
        capture_state <= CAPTURE_FULL;
      end else if (query_final) begin
        capture_state <= txset_reply_seen[4] ? CAPTURE_FULL : CAPTURE_IDLE;
      end

      if (reg_write && (reg_q == REG_TRAIN)) begin
        training_busy <= 1'b1;
        train_value <= hwdata[11:0];
      end else if ((trn_done || trn_cancelled) && (trn_op == TRN_TRAIN)) begin
        training_busy <= 1'b0;
      end

      if (reg_write && (reg_q == REG_LOOP_DELAY)) begin
        loop_delay <= hwdata[7:0];
      end
    end
  end

  // EVENTS
  logic [5:0] event_set;
  logic [5:0] event_clear;

  assign event_set = {txset_cancelled && (txset_op == TX_SWITCH),
                      txset_done && (txset_op == TX_SWITCH),
                      trn_cancelled && (trn_op == TRN_TRAIN),
                      trn_done && (trn_op == TRN_TRAIN),
                      capture_cancelled,
                      capture_done};
  assign event_clear = (reg_write && (reg_q == REG_EVENTS)) ? hwdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= 6'd0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

endmodule
