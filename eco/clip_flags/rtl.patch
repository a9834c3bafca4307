diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv	2026-12-23 13:12:20.339119776 +0000
+++ b/rtl/ahb_regs.sv	2026-12-23 13:12:20.642090705 +0000
@@ -19,6 +19,7 @@
   input  logic        tx_up,
   input  logic        trn_up,
   input  logic        tx_drop,
+  input  logic [1:0]  tx_clip,
 
   // tx set channel
   output logic        txset_req,
@@ -41,7 +42,7 @@
   input  logic [31:0] trn_reply
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D44_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h4D44_0102;  // release 1.2
   localparam logic [3:0]  LAST_SET = 4'd9;
 
   // register offsets (haddr[4:2])
@@ -63,7 +64,7 @@
   localparam logic [1:0] TX_RESTORE    = 2'd0;
   localparam logic [1:0] TX_SWITCH     = 2'd1;
   localparam logic [1:0] TX_QUERY      = 2'd2;
-  localparam logic [1:0] TX_CLEAR_DROP = 2'd3;
+  localparam logic [1:0] TX_CLEAR      = 2'd3;  // mask {0, chain 1, chain 0, drop} in the set field
 
   // trn channel ops
   localparam logic [2:0] TRN_RESTORE      = 3'd0;
@@ -91,13 +92,14 @@
   logic tx_up_seen;
   logic trn_up_seen;
   logic drop_seen;
+  logic [1:0] clip_seen;
 
   cdc_sync #(
-    .WIDTH(3)
+    .WIDTH(5)
   ) u_level_sync (
     .clk(clk),
-    .d  ({tx_up, trn_up, tx_drop}),
-    .q  ({tx_up_seen, trn_up_seen, drop_seen})
+    .d  ({tx_clip, tx_up, trn_up, tx_drop}),
+    .q  ({clip_seen, tx_up_seen, trn_up_seen, drop_seen})
   );
 
   // OWNERSHIP STATE
@@ -245,7 +247,7 @@
   logic        read_refused;
   logic        read_window;
 
-  assign status = {12'd0, drop_seen, sync, trn_up_seen, tx_up_seen, train_target, training_busy, capture_state,
+  assign status = {10'd0, clip_seen, drop_seen, sync, trn_up_seen, tx_up_seen, train_target, training_busy, capture_state,
                    switch_pending, pending_set, active_set};
 
   always_comb begin
@@ -306,6 +308,7 @@
   // cycle. A command that needs a busy channel waits for it and is decided again in every cycle.
   logic [2:0] reg_q;
   logic [3:0] write_set;
+  logic       clear_flags;     // EVENTS write with any of bits 19 to 21
   logic       write_refused;
   logic       write_waits;     // accepted once its channel is ready
   logic       write_window;    // goes on to clk_trn
@@ -313,6 +316,7 @@
 
   assign reg_q = addr_q[4:2];
   assign write_set = hwdata[3:0];
+  assign clear_flags = |hwdata[21:19];
   assign coeff_refused = (row_set_q == active_set) || (switch_pending && (row_set_q == pending_set)) ||
                          training_busy || !trn_up_seen;
 
@@ -324,8 +328,8 @@
       KIND_REG: begin
         case (reg_q)
           REG_EVENTS: begin
-            write_refused = sync || (hwdata[19] && (switch_pending || !tx_up_seen));
-            write_waits = hwdata[19] && !txset_ready;
+            write_refused = sync || (clear_flags && (switch_pending || !tx_up_seen));
+            write_waits = clear_flags && !txset_ready;
           end
           REG_SET_SELECT: begin
             write_refused = sync || (write_set > LAST_SET) || switch_pending || !tx_up_seen ||
@@ -521,9 +525,9 @@
     end else if (reg_write && (reg_q == REG_SET_SELECT)) begin
       txset_start = 1'b1;
       txset_start_data = {TX_SWITCH, write_set};
-    end else if (reg_write && (reg_q == REG_EVENTS) && hwdata[19]) begin
+    end else if (reg_write && (reg_q == REG_EVENTS) && clear_flags) begin
       txset_start = 1'b1;
-      txset_start_data = {TX_CLEAR_DROP, 4'd0};
+      txset_start_data = {TX_CLEAR, 1'b0, hwdata[21:19]};
     end else if (query_start) begin
       txset_start = 1'b1;
       txset_start_data = {TX_QUERY, 4'd0};
diff -ruN a/rtl/dpd_datapath.sv b/rtl/dpd_datapath.sv
--- a/rtl/dpd_datapath.sv	2026-12-23 13:12:20.339987421 +0000
+++ b/rtl/dpd_datapath.sv	2026-12-23 13:12:20.637384482 +0000
@@ -12,6 +12,7 @@
   input  logic [383:0] coeff_rdata,          // {macro 5, ..., macro 0}
   output logic [63:0]  m_axis_tdata,
   output logic         m_axis_tvalid,
+  output logic [1:0]   clipped,
   output logic [5:0]   coeff_raddr,
   output logic         coeff_ren,
   output logic         frame_start,
@@ -109,6 +110,7 @@
     .output_valid  (output_valid),
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
+    .clipped       (clipped),
     .out_slot      (out_slot)
   );
 
diff -ruN a/rtl/dpd_output.sv b/rtl/dpd_output.sv
--- a/rtl/dpd_output.sv	2026-12-23 13:12:20.342935627 +0000
+++ b/rtl/dpd_output.sv	2026-12-23 13:12:20.636347090 +0000
@@ -11,6 +11,7 @@
   input  logic        output_valid,
   output logic [63:0] m_axis_tdata,
   output logic        m_axis_tvalid,
+  output logic [1:0]  clipped,               // chain clamped in this beat, high with m_axis_tvalid
   output logic        out_slot
 );
 
@@ -190,6 +191,7 @@
   // same word.
   logic [91:0] unclamped;
   logic [63:0] result;
+  logic [3:0]  clamped;
 
   for (genvar o = 0; o < 4; o++) begin : output_word
     logic [22:0] sum;
@@ -211,6 +213,7 @@
     assign word = unclamped[23*o +: 23];
     assign fits = (word[22:15] == 8'h00) | (word[22:15] == 8'hFF);
     assign result[16*o +: 16] = fits ? word[15:0] : {word[22], {15{~word[22]}}};
+    assign clamped[o] = ~fits;
   end
 
   // EAST REGISTER
@@ -222,12 +225,14 @@
     if (rst) begin
       m_axis_tdata <= 64'd0;
       m_axis_tvalid <= 1'b0;
+      clipped <= 2'b00;
       out_slot <= 1'b0;
     end else begin
       if (beat) begin
         m_axis_tdata <= result;
       end
       m_axis_tvalid <= beat;
+      clipped <= {2{beat}} & {clamped[3] | clamped[2], clamped[1] | clamped[0]};
       out_slot <= output_slot;
     end
   end
diff -ruN a/rtl/midge_dpd.sv b/rtl/midge_dpd.sv
--- a/rtl/midge_dpd.sv	2026-12-23 13:12:20.343137866 +0000
+++ b/rtl/midge_dpd.sv	2026-12-23 13:12:23.354821621 +0000
@@ -137,6 +137,7 @@
   logic        tx_up;
   logic        trn_up;
   logic        drop_flag;
+  logic [1:0]  clip_flag;
 
   // REGISTER FILE (clk_fab)
   ahb_regs u_ahb_regs (
@@ -155,6 +156,7 @@
     .tx_up       (tx_up),
     .trn_up      (trn_up),
     .tx_drop     (drop_flag),
+    .tx_clip     (clip_flag),
     .txset_req   (txset_req),
     .txset_data  (txset_data),
     .txset_ack   (txset_ack),
@@ -200,6 +202,7 @@
   logic       frame_start;
   logic       out_slot;
   logic       drop;
+  logic [1:0] clipped;
   logic       cap_running;
   logic       cap_valid;
 
@@ -214,11 +217,13 @@
     .cmd_reply  (txset_result),
     .frame_start(frame_start),
     .drop       (drop),
+    .clipped    (clipped),
     .cap_running(cap_running),
     .cap_valid  (cap_valid),
     .up         (tx_up),
     .set_next   (set_next),
-    .drop_flag  (drop_flag)
+    .drop_flag  (drop_flag),
+    .clip_flag  (clip_flag)
   );
 
   // DATAPATH (clk_tx)
@@ -237,6 +242,7 @@
     .coeff_rdata  (coeff_rdata),
     .m_axis_tdata (m_axis_tdata),
     .m_axis_tvalid(m_axis_tvalid),
+    .clipped      (clipped),
     .coeff_raddr  (coeff_raddr),
     .coeff_ren    (coeff_ren),
     .frame_start  (frame_start),
diff -ruN a/rtl/tx_ctrl.sv b/rtl/tx_ctrl.sv
--- a/rtl/tx_ctrl.sv	2026-12-23 13:12:20.344028666 +0000
+++ b/rtl/tx_ctrl.sv	2026-12-23 13:12:20.638752299 +0000
@@ -1,4 +1,4 @@
-// Set selection, up flag and drop status of the clk_tx domain.
+// Set selection, up flag, drop and clip status of the clk_tx domain.
 module tx_ctrl (
   input  logic       clk,
   input  logic       rst,
@@ -14,17 +14,19 @@
   // datapath and capture
   input  logic       frame_start,
   input  logic       drop,
+  input  logic [1:0] clipped,     // per chain, with m_axis_tvalid
   input  logic       cap_running,
   input  logic       cap_valid,
 
   output logic       up,
   output logic [3:0] set_next,
-  output logic       drop_flag
+  output logic       drop_flag,
+  output logic [1:0] clip_flag
 );
 
   localparam logic [1:0] OP_RESTORE    = 2'd0;
   localparam logic [1:0] OP_SWITCH     = 2'd1;
-  localparam logic [1:0] OP_CLEAR_DROP = 2'd3;  // query (2) only returns the reply
+  localparam logic [1:0] OP_CLEAR      = 2'd3;  // query (2) only returns the reply
 
   // COMMANDS
   logic       take;
@@ -59,15 +61,29 @@
     end
   end
 
-  // DROP STATUS
+  // DROP AND CLIP STATUS
+  // CLEAR carries its mask in the set field, {0, chain 1, chain 0, drop}. A
+  // flag that is set in the cycle of its clear stays set.
+  logic [2:0] clear;
+
+  assign clear = {3{take && (cmd_op == OP_CLEAR)}} & cmd_set[2:0];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       drop_flag <= 1'b0;
     end else if (drop) begin
       drop_flag <= 1'b1;
-    end else if (take && (cmd_op == OP_CLEAR_DROP)) begin
+    end else if (clear[0]) begin
       drop_flag <= 1'b0;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_flag <= 2'b00;
+    end else begin
+      clip_flag <= clipped | (clip_flag & ~clear[2:1]);
+    end
+  end
+
 endmodule
