Release 1.2, EFCI marking: control register bit 29 (mgmt), counter 12 CELLS_MARKED (mgmt_counters), the
marking decision and header bit 2 (egr_sched), and their wiring (sungari_core). Applied by make to a copy of rtl/.

diff -ruN a/rtl/egr_sched.sv b/rtl/egr_sched.sv
--- a/rtl/egr_sched.sv
+++ b/rtl/egr_sched.sv
@@ -50,8 +50,12 @@
   output logic [8:0]          free0_slot,
 
   input  logic [3:0]          ctrl_reply_port,
+  input  logic                ctrl_efci_enable,
+  input  logic [9:0]          ctrl_threshold,
+  input  logic [9:0]          free_count,
   output logic                cnt_cells_sent,
-  output logic                cnt_egress_lost
+  output logic                cnt_egress_lost,
+  output logic                cnt_cells_marked
 );
 
   localparam logic [1:0] REQUESTER = 2'd1;
@@ -146,6 +150,13 @@
   logic [1:0]                 lost_left;
   logic [5:0]                 lost_words;
 
+  // congestion marking
+  logic                       congested;
+  logic                       a_mark;
+  logic                       a_mark_set;
+  logic                       header_pti_oam;
+  logic                       header_pti_efci;
+
   // phase copy, identical to the crossbar's
   always_ff @(posedge clk_free or negedge rst_n) begin
     if (!rst_n) begin
@@ -509,7 +520,7 @@
   always_comb begin
     case (a_word)
       4'd0: word_value = {26'd0, a_kind, a_header[31:28]};
-      4'd1: word_value = a_kind == KIND_REPLY ? entry_data[0][63:32] : {a_header[27:0], entry_data[0][35:32]};
+      4'd1: word_value = a_kind == KIND_REPLY ? entry_data[0][63:32] : {a_header[27:0], header_pti_oam, header_pti_efci || (a_mark && !header_pti_oam), entry_data[0][33:32]};
       4'd2: word_value = entry_data[0][31:0];
       4'd3: word_value = entry_data[1][63:32];
       4'd4: word_value = entry_data[1][31:0];
@@ -525,6 +536,24 @@
     endcase
   end
 
+  // congestion marking, decided once per cell as it moves into the writer; a copy written again after a fabric
+  // reset keeps its decision
+  assign congested = {1'b0, free_count} < {ctrl_threshold, 1'b0};
+  assign header_pti_oam = entry_data[0][35];
+  assign header_pti_efci = entry_data[0][34];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      a_mark <= 1'b0;
+      a_mark_set <= 1'b0;
+    end else if (transfer) begin
+      a_mark <= ctrl_efci_enable && congested && b_kind != KIND_REPLY;
+      a_mark_set <= 1'b0;
+    end else if (fifo_push && a_word == 4'd1) begin
+      a_mark_set <= a_mark && !header_pti_oam && !header_pti_efci;
+    end
+  end
+
   // a cell starts only when all its words fit, so the later words need no room check
   assign word_ready = a_word == '0 ? fifo_free >= CELL_WORDS : full_padded[word_entry];
   assign fifo_push = a_valid && word_ready && !fifo_reset;
@@ -540,6 +569,7 @@
       free0_valid <= 1'b0;
       free0_slot <= '0;
       cnt_cells_sent <= 1'b0;
+      cnt_cells_marked <= 1'b0;
     end else begin
       free0_valid <= free_now || drain_finish;
       if (free_now) begin
@@ -548,6 +578,7 @@
         free0_slot <= b_slot;
       end
       cnt_cells_sent <= a_done;
+      cnt_cells_marked <= a_done && a_mark_set;
     end
   end
 
@@ -581,5 +612,7 @@
   assert property (@(posedge clk) fifo_push |-> !(a_kind == KIND_DRAIN));
   assert property (@(posedge clk) select_state == SELECT_TAKE |-> mq_reading_valid);
   assert property (@(posedge clk) mq_reading_valid |-> mq_select < 7'(MQ_COUNT));
+  assert property (@(posedge clk) a_mark |-> a_kind != KIND_REPLY);
+  assert property (@(posedge clk) cnt_cells_marked |-> cnt_cells_sent);
 
 endmodule
diff -ruN a/rtl/mgmt.sv b/rtl/mgmt.sv
--- a/rtl/mgmt.sv
+++ b/rtl/mgmt.sv
@@ -57,6 +57,7 @@
   output logic [10:0] ctrl_frame_limit,
   output logic [3:0]  ctrl_reply_port,
   output logic [3:0]  ctrl_age_period,
+  output logic        ctrl_efci_enable,
 
   input  logic        cnt_accepted,
   input  logic        cnt_drop_disabled,
@@ -70,7 +71,8 @@
   input  logic        cnt_frames_merged,
   input  logic        cnt_cells_sent,
   input  logic        cnt_mgmt_cells,
-  input  logic        cnt_egress_lost
+  input  logic        cnt_egress_lost,
+  input  logic        cnt_cells_marked
 );
 
   localparam logic [3:0] OP_NOP = 4'd0;
@@ -180,7 +182,7 @@
   logic [31:0] ctrl_word;
   logic        ctrl_load;
 
-  assign ctrl_word = {3'd0, ctrl_age_period, ctrl_reply_port, ctrl_frame_limit, ctrl_threshold};
+  assign ctrl_word = {2'd0, ctrl_efci_enable, ctrl_age_period, ctrl_reply_port, ctrl_frame_limit, ctrl_threshold};
   assign ctrl_load = (step == STEP_EXEC) && (opcode == OP_CTRL_WRITE);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -189,11 +191,13 @@
       ctrl_frame_limit <= 11'd0;
       ctrl_reply_port <= 4'd0;
       ctrl_age_period <= 4'd8;
+      ctrl_efci_enable <= 1'b0;
     end else if (ctrl_load) begin
       ctrl_threshold <= data_low[9:0];
       ctrl_frame_limit <= data_low[20:10];
       ctrl_reply_port <= data_low[24:21];
       ctrl_age_period <= data_low[28:25];
+      ctrl_efci_enable <= data_low[29];
     end
   end
 
@@ -216,6 +220,7 @@
     .cnt_cells_sent             (cnt_cells_sent),
     .cnt_mgmt_cells             (cnt_mgmt_cells),
     .cnt_egress_lost            (cnt_egress_lost),
+    .cnt_cells_marked           (cnt_cells_marked),
     .read_index                 (argument[3:0]),
     .read_data                  (counter_value)
   );
@@ -245,7 +250,7 @@
         immediate_low = ctrl_word;
       end
       OP_CTRL_WRITE: begin
-        immediate_low = {3'd0, data_low[28:0]};
+        immediate_low = {2'd0, data_low[29:0]};
       end
       OP_FREE_READ: begin
         immediate_low = {22'd0, free_count};
diff -ruN a/rtl/mgmt_counters.sv b/rtl/mgmt_counters.sv
--- a/rtl/mgmt_counters.sv
+++ b/rtl/mgmt_counters.sv
@@ -15,12 +15,13 @@
   input  logic        cnt_cells_sent,
   input  logic        cnt_mgmt_cells,
   input  logic        cnt_egress_lost,
+  input  logic        cnt_cells_marked,
 
   input  logic [3:0]  read_index,
   output logic [31:0] read_data
 );
 
-  localparam int COUNTERS = 12;
+  localparam int COUNTERS = 13;
 
   logic [COUNTERS-1:0][1:0]  step;
   logic [COUNTERS-1:0][31:0] count;
@@ -38,6 +39,7 @@
   assign step[9] = {1'b0, cnt_cells_sent};
   assign step[10] = {1'b0, cnt_mgmt_cells};
   assign step[11] = {1'b0, cnt_egress_lost};
+  assign step[12] = {1'b0, cnt_cells_marked};
 
   for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
     always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/sungari_core.sv b/rtl/sungari_core.sv
--- a/rtl/sungari_core.sv
+++ b/rtl/sungari_core.sv
@@ -185,6 +185,7 @@
   logic [10:0]         ctrl_frame_limit;
   logic [3:0]          ctrl_reply_port;
   logic [3:0]          ctrl_age_period;
+  logic                ctrl_efci_enable;
 
   // counter events
   logic                cnt_accepted;
@@ -200,6 +201,7 @@
   logic                cnt_frames_aged;
   logic                cnt_cells_sent;
   logic                cnt_egress_lost;
+  logic                cnt_cells_marked;
 
   clk_rst u_clk_rst (
     .core_clk          (core_clk),
@@ -546,8 +548,12 @@
     .free0_valid           (free0_valid),
     .free0_slot            (free0_slot),
     .ctrl_reply_port       (ctrl_reply_port),
+    .ctrl_efci_enable      (ctrl_efci_enable),
+    .ctrl_threshold        (ctrl_threshold),
+    .free_count            (free_count),
     .cnt_cells_sent        (cnt_cells_sent),
-    .cnt_egress_lost       (cnt_egress_lost)
+    .cnt_egress_lost       (cnt_egress_lost),
+    .cnt_cells_marked      (cnt_cells_marked)
   );
 
   cdc_fifo #(
@@ -634,6 +640,7 @@
     .ctrl_frame_limit           (ctrl_frame_limit),
     .ctrl_reply_port            (ctrl_reply_port),
     .ctrl_age_period            (ctrl_age_period),
+    .ctrl_efci_enable           (ctrl_efci_enable),
     .cnt_accepted               (cnt_accepted),
     .cnt_drop_disabled          (cnt_drop_disabled),
     .cnt_drop_framing           (cnt_drop_framing),
@@ -646,7 +653,8 @@
     .cnt_frames_merged          (cnt_frames_merged),
     .cnt_cells_sent             (cnt_cells_sent),
     .cnt_mgmt_cells             (cnt_mgmt_cells),
-    .cnt_egress_lost            (cnt_egress_lost)
+    .cnt_egress_lost            (cnt_egress_lost),
+    .cnt_cells_marked           (cnt_cells_marked)
   );
 
 endmodule
