diff -ru a/rtl/ing_proc.sv b/rtl/ing_proc.sv
--- a/rtl/ing_proc.sv	2026-12-24 04:48:45.650461734 +0000
+++ b/rtl/ing_proc.sv	2026-12-24 04:48:45.964995988 +0000
@@ -61,6 +61,7 @@
 
   input  logic [9:0]  ctrl_threshold,
   input  logic [10:0] ctrl_frame_limit,
+  input  logic        ctrl_clp_discard,
 
   output logic        cnt_accepted,
   output logic        cnt_drop_disabled,
@@ -320,10 +321,12 @@
     end
   end
 
-  // end of frame
+  // end of frame and cell loss priority
   logic cell_eof;
+  logic cell_clp;
 
   assign cell_eof = bank_high[0][1] && !bank_high[0][3];
+  assign cell_clp = bank_high[0][0];
 
   // decision
   logic        decide_ready;
@@ -344,7 +347,9 @@
   logic [10:0] grown_cells;
   logic        room_ordinary;
   logic        room_mgmt;
+  logic        slots_short;
   logic        early_discard;
+  logic        clp_discard;
   logic        over_limit;
 
   assign state_open = cell_state[0];
@@ -356,7 +361,9 @@
 
   assign room_ordinary = (free_count > 10'd2);
   assign room_mgmt = (free_count != 10'd0);
-  assign early_discard = !state_open && (free_count < ctrl_threshold);
+  assign slots_short = (free_count < ctrl_threshold);
+  assign early_discard = !state_open && slots_short;
+  assign clp_discard = ctrl_clp_discard && cell_clp && slots_short;
   assign over_limit = state_open && (ctrl_frame_limit != 11'd0) && (grown_cells > ctrl_frame_limit);
 
   always_comb begin
@@ -381,7 +388,12 @@
         end else if (!room_ordinary) begin
           decide_outcome = OUTCOME_NO_SLOT;
         end else begin
+          // a CLP-1 discard is decided in the cycle in which the cell would be stored, so it waits for the slot
+          // pool's next slot as a stored cell does
           decide_wait = !alloc_ready;
+          if (clp_discard) begin
+            decide_outcome = OUTCOME_DISCARD;
+          end
         end
       end
       KIND_MERGE: begin
diff -ru a/rtl/mgmt.sv b/rtl/mgmt.sv
--- a/rtl/mgmt.sv	2026-12-24 04:48:45.651011485 +0000
+++ b/rtl/mgmt.sv	2026-12-24 04:48:45.960911798 +0000
@@ -58,6 +58,7 @@
   output logic [3:0]  ctrl_reply_port,
   output logic [3:0]  ctrl_age_period,
   output logic        ctrl_efci_enable,
+  output logic        ctrl_clp_discard,
 
   input  logic        cnt_accepted,
   input  logic        cnt_drop_disabled,
@@ -182,7 +183,7 @@
   logic [31:0] ctrl_word;
   logic        ctrl_load;
 
-  assign ctrl_word = {2'd0, ctrl_efci_enable, ctrl_age_period, ctrl_reply_port, ctrl_frame_limit, ctrl_threshold};
+  assign ctrl_word = {1'b0, ctrl_clp_discard, ctrl_efci_enable, ctrl_age_period, ctrl_reply_port, ctrl_frame_limit, ctrl_threshold};
   assign ctrl_load = (step == STEP_EXEC) && (opcode == OP_CTRL_WRITE);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -192,12 +193,14 @@
       ctrl_reply_port <= 4'd0;
       ctrl_age_period <= 4'd8;
       ctrl_efci_enable <= 1'b0;
+      ctrl_clp_discard <= 1'b0;
     end else if (ctrl_load) begin
       ctrl_threshold <= data_low[9:0];
       ctrl_frame_limit <= data_low[20:10];
       ctrl_reply_port <= data_low[24:21];
       ctrl_age_period <= data_low[28:25];
       ctrl_efci_enable <= data_low[29];
+      ctrl_clp_discard <= data_low[30];
     end
   end
 
@@ -250,7 +253,7 @@
         immediate_low = ctrl_word;
       end
       OP_CTRL_WRITE: begin
-        immediate_low = {2'd0, data_low[29:0]};
+        immediate_low = {1'b0, data_low[30:0]};
       end
       OP_FREE_READ: begin
         immediate_low = {22'd0, free_count};
diff -ru a/rtl/sungari_core.sv b/rtl/sungari_core.sv
--- a/rtl/sungari_core.sv	2026-12-24 04:48:45.651529446 +0000
+++ b/rtl/sungari_core.sv	2026-12-24 04:48:45.966924735 +0000
@@ -189,6 +189,7 @@
   logic [3:0]          ctrl_reply_port;
   logic [3:0]          ctrl_age_period;
   logic                ctrl_efci_enable;
+  logic                ctrl_clp_discard;
 
   // counter events
   logic                cnt_accepted;
@@ -340,6 +341,7 @@
     .mgmt_push_slot       (mgmt_push_slot),
     .ctrl_threshold       (ctrl_threshold),
     .ctrl_frame_limit     (ctrl_frame_limit),
+    .ctrl_clp_discard     (ctrl_clp_discard),
     .cnt_accepted         (cnt_accepted),
     .cnt_drop_disabled    (cnt_drop_disabled),
     .cnt_drop_framing     (cnt_drop_framing),
@@ -650,6 +652,7 @@
     .ctrl_reply_port            (ctrl_reply_port),
     .ctrl_age_period            (ctrl_age_period),
     .ctrl_efci_enable           (ctrl_efci_enable),
+    .ctrl_clp_discard           (ctrl_clp_discard),
     .cnt_accepted               (cnt_accepted),
     .cnt_drop_disabled          (cnt_drop_disabled),
     .cnt_drop_framing           (cnt_drop_framing),
