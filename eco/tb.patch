diff -ru a/tb/sungari_ref.sv b/tb/sungari_ref.sv
--- a/tb/sungari_ref.sv	2026-12-24 04:52:42.852866259 +0000
+++ b/tb/sungari_ref.sv	2026-12-24 04:54:50.028837592 +0000
@@ -44,13 +44,16 @@
 
   localparam bit [31:0] CTRL_RESET = (32'd8 << 25) | 32'd32;
   localparam bit [31:0] CTRL_MARKING = 32'h2000_0000;
-  localparam bit [31:0] CTRL_STORED = 32'h3FFF_FFFF;
+  localparam bit [31:0] CTRL_CLP_DISCARD = 32'h4000_0000;
+  localparam bit [31:0] CTRL_STORED = 32'h7FFF_FFFF;
   localparam int BUF_LATENCY = 4;
 
   // a management cell holds its own slot while it runs, so an idle chip reports one slot fewer
   localparam int IDLE_FREE_SEEN = SLOTS - 1;
 
-  // outcome of an ingress cell that the bench, not the model, decides
+  // outcome of an ingress cell that the bench, not the model, decides. FATE_EARLY_DISCARD is a cell that finds fewer
+  // free slots than the early-discard threshold, which drops the first cell of a frame and, with CLP-1 discard
+  // enabled, a CLP-1 replicate cell
   localparam int FATE_AUTO = 0;
   localparam int FATE_NO_SLOT = 1;
   localparam int FATE_EARLY_DISCARD = 2;
@@ -405,6 +408,11 @@
         dropped();
         return;
       end
+      if (item.fate == FATE_EARLY_DISCARD && (ctrl & CTRL_CLP_DISCARD) != 0 && ctrl[9:0] != 0 && item.w[1][0]) begin
+        count(CNT_DROP_DISCARD);
+        dropped();
+        return;
+      end
       record = new();
       record.id = next_id++;
       record.conn = item.conn();
diff -ru a/tb/sungari_tb.sv b/tb/sungari_tb.sv
--- a/tb/sungari_tb.sv	2026-12-24 04:52:42.853067917 +0000
+++ b/tb/sungari_tb.sv	2026-12-24 04:56:43.968319943 +0000
@@ -1537,7 +1537,7 @@
       setup_marking();
       mix_ctrl_commands();
 
-      // bit 29 reads back, bits 31:30 read zero
+      // bits 30:29 read back, bit 31 reads zero
       m = new_mgmt();
       m.add(OP_CTRL_WRITE, above(0), random_word(), marking_ctrl(32, 1) | 32'hC000_0000);
       m.add(OP_CTRL_READ, above(0), random_word(), random_word());
@@ -1784,6 +1784,224 @@
       set_marking(32, 0);
     endtask
 
+    // selective CLP-1 discard
+
+    // the marking connections, a replicate connection with no leaf and a disabled one
+    task setup_clp();
+      setup_marking();
+      setup_replicate(124, 850, 0);
+      write_conn(125, 0);
+      batch_flush();
+      wait_idle();
+    endtask
+
+    // age walk off, so that open frames hold their slots
+    function bit [31:0] clp_ctrl(int threshold, bit enable);
+      return (enable ? CTRL_CLP_DISCARD : 32'h0) | 32'(threshold);
+    endfunction
+
+    task set_clp(int threshold, bit enable);
+      mgmt_cell m;
+      m = new_mgmt();
+      m.add(OP_CTRL_WRITE, above(0), random_word(), clp_ctrl(threshold, enable));
+      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
+      mgmt_quiet(m);
+    endtask
+
+    // one cell onto a steady fill level, so that the free-slot count at its decision is exact
+    task clp_probe(int conn, bit [2:0] pti, bit clp, int fate = FATE_AUTO);
+      ingress_cell item;
+      item = data_cell(conn, pti, clp);
+      item.fate = fate;
+      push(item);
+      wait_idle();
+    endtask
+
+    // with H slots held by open frames and nothing else in the chip, a cell finds 512 - H free slots, as
+    // FREE_READ shows (511 - H, since the management cell holds one)
+    task clp_level(int held);
+      mgmt_cell m;
+      hold_slots(held);
+      m = new_mgmt();
+      m.add(OP_FREE_READ, above(0), random_word(), random_word());
+      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
+      mgmt_quiet(m);
+      if (free_of(m, 0) != SLOTS - 1 - held)
+        fail($sformatf("free slots with %0d held and a management cell: %0d, expected %0d", held, free_of(m, 0),
+                       SLOTS - 1 - held));
+    endtask
+
+    // every kind of cell at F = T (stored) and at F = T - 1 (CLP-1 replicate cells dropped)
+    task clp_boundary(int threshold);
+      bit [31:0] discards;
+      clp_level(SLOTS - threshold);
+      discards = model.counter[CNT_DROP_DISCARD];
+      clp_probe(121, 3'b000, 1);
+      clp_probe(122, 3'b100, 1);
+      clp_probe(140, 3'b001, 1);
+      check_counters();
+      if (model.counter[CNT_DROP_DISCARD] != discards) fail($sformatf("cells discarded at %0d free slots", threshold));
+
+      clp_level(SLOTS + 1 - threshold);
+      clp_probe(121, 3'b000, 1, FATE_EARLY_DISCARD);
+      clp_probe(123, 3'b010, 1, FATE_EARLY_DISCARD);
+      clp_probe(122, 3'b100, 1, FATE_EARLY_DISCARD);
+      clp_probe(122, 3'b000, 0, FATE_EARLY_DISCARD);
+      clp_probe(120, 3'b001, 0, FATE_EARLY_DISCARD);
+      clp_probe(140, 3'b001, 1, FATE_EARLY_DISCARD);
+      clp_probe(141, 3'b000, 0, FATE_EARLY_DISCARD);
+      clp_probe(141, 3'b001, 1);
+      clp_probe(124, 3'b000, 1, FATE_EARLY_DISCARD);
+      clp_probe(125, 3'b000, 1, FATE_EARLY_DISCARD);
+      check_counters();
+
+      // three CLP-1 replicate cells, and the two frames that early discard dropped, one of them in two cells
+      if (model.counter[CNT_DROP_DISCARD] != discards + 6)
+        fail($sformatf("%0d cells discarded at %0d free slots, expected 6", model.counter[CNT_DROP_DISCARD] - discards,
+                       threshold - 1));
+    endtask
+
+    task test_clp_discard();
+      mgmt_cell m;
+      setup_clp();
+
+      // bit 30 reads back in the write reply and in CTRL_READ, bit 31 reads zero
+      m = new_mgmt();
+      m.add(OP_CTRL_WRITE, above(0), random_word(), clp_ctrl(32, 1) | 32'h8000_0000);
+      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
+      m.add(OP_CTRL_WRITE, above(0), random_word(), CTRL_RESET | 32'hC000_0000);
+      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
+      mgmt_quiet(m);
+      if (m.reply_low(1) != clp_ctrl(32, 1) || m.reply_low(3) != (CTRL_RESET | CTRL_CLP_DISCARD))
+        fail($sformatf("control register %08h and %08h after writes with bits 31:30 set", m.reply_low(1), m.reply_low(3)));
+
+      // enable set, free slots T and T - 1 at the decision. The held cells of 131 are merge cells of either CLP,
+      // stored below the threshold.
+      set_clp(200, 1);
+      clp_boundary(200);
+
+      // enable clear: CLP-1 cells below the threshold are stored and copied
+      set_clp(200, 0);
+      clp_probe(121, 3'b000, 1, FATE_EARLY_DISCARD);
+      clp_probe(123, 3'b001, 1, FATE_EARLY_DISCARD);
+      clp_probe(122, 3'b100, 1, FATE_EARLY_DISCARD);
+      clp_probe(140, 3'b001, 1, FATE_EARLY_DISCARD);
+      check_counters();
+
+      set_clp(32, 1);
+      clp_boundary(32);
+      set_clp(4, 1);
+      clp_boundary(4);
+
+      // threshold 0 drops nothing, at 3 free slots
+      set_clp(0, 1);
+      clp_probe(121, 3'b000, 1);
+      clp_probe(140, 3'b001, 1);
+      check_counters();
+
+      // no slot comes before CLP-1 discard, at 2 free slots
+      set_clp(32, 1);
+      clp_level(SLOTS - 2);
+      clp_probe(121, 3'b000, 1, FATE_NO_SLOT);
+      clp_probe(122, 3'b000, 0, FATE_NO_SLOT);
+      clp_probe(124, 3'b000, 1, FATE_NO_SLOT);
+      check_counters();
+
+      // the end of the first held frame finds no slot either, and frees the slots for the second
+      clp_probe(130, 3'b001, 0, FATE_NO_SLOT);
+      clp_probe(131, 3'b001, 1);
+      check_counters();
+      set_clp(32, 0);
+    endtask
+
+    // rst_n in mid-traffic with the enable set and every CLP-1 replicate cell dropped (a threshold above every
+    // free-slot count), then a management cell and a CLP-1 cell in the first cycle that ing_ready allows
+    task test_clp_reset();
+      mgmt_cell m;
+      mgmt_cell first;
+      longint start;
+      int low;
+      setup_clp();
+      set_clp(600, 1);
+      for (int i = 0; i < 6; i++) clp_probe(121 + i % 3, 3'(random_below(4)), 1, FATE_EARLY_DISCARD);
+      check_counters();
+      egr_mode = 1;
+      start = cells_driven;
+      for (int i = 0; i < 30; i++) begin
+        bit clp;
+        clp = 1'(random_below(2));
+        push(data_cell(120 + i % 4, 3'(random_below(4)), clp));
+        ing_queue[$].fate = clp ? FATE_EARLY_DISCARD : FATE_AUTO;
+      end
+      while (cells_driven < start + 12) @(posedge pins.ing_clk);
+      while (!ing_busy) @(posedge pins.ing_clk);
+      repeat (4) @(posedge pins.ing_clk);
+      #1.3;
+      runt_allowed = 1;
+      pulse_reset(70);
+      ing_queue.delete();
+      model.uncertain_counters(16'(1 << CNT_DROP_FRAMING));
+      egr_mode = 2;
+
+      m = new_mgmt();
+      m.add(OP_CTRL_READ, 0, 0, 0);
+      m.add(OP_CNT_READ, 22'(CNT_DROP_DISCARD), 0, 0);
+      m.add(OP_CONN_READ, 22'(121), 0, 0);
+      m.add(OP_FREE_READ, 0, 0, 0);
+      mgmt_send(m);
+      send_user(121, 0);
+      mgmt_wait(m, 500_000);
+      runt_allowed = 0;
+      if (m.reply_low(0) != CTRL_RESET) fail($sformatf("control register %08h after reset", m.reply_low(0)));
+      if (m.reply_low(1) != 0) fail($sformatf("DROP_DISCARD %0d after reset", m.reply_low(1)));
+      check_counters();
+      resync_counters();
+
+      // the enable stays clear until written: at the reset threshold of 32 a first merge cell is dropped and a
+      // CLP-1 replicate cell is stored, both at 22 free slots
+      setup_clp();
+      clp_level(490);
+      clp_probe(121, 3'b000, 1, FATE_EARLY_DISCARD);
+      clp_probe(140, 3'b001, 1, FATE_EARLY_DISCARD);
+      check_counters();
+      set_clp(32, 1);
+      clp_probe(121, 3'b000, 1, FATE_EARLY_DISCARD);
+      check_counters();
+      send_user(130, 1);
+      send_user(131, 1);
+      wait_idle();
+
+      // FABRIC_RESET at idle leaves the enable, and a CLP-1 cell in the first cycle after it is dropped
+      set_clp(600, 1);
+      m = new_mgmt();
+      m.add(OP_CTRL_READ, 0, 0, 0);
+      m.add(OP_FABRIC_RESET, above(0), random_word(), random_word());
+      m.add(OP_CTRL_READ, 0, 0, 0);
+      runt_allowed = 1;
+      mgmt_send(m);
+      low = 0;
+      while (low < 12) begin
+        @(posedge pins.ing_clk);
+        low = pins.ing_ready ? 0 : low + 1;
+      end
+      walk_pending = 1;
+      push(data_cell(121, 3'b000, 1));
+      ing_queue[$].fate = FATE_EARLY_DISCARD;
+      first = new_mgmt();
+      first.add(OP_CTRL_READ, 0, 0, 0);
+      first.add(OP_CNT_READ, 22'(CNT_DROP_DISCARD), 0, 0);
+      mgmt_send(first);
+      push(data_cell(122, 3'b000, 0));
+      mgmt_wait(m, 500_000);
+      mgmt_wait(first, 500_000);
+      wait_idle();
+      runt_allowed = 0;
+      if (m.reply_low(2) != clp_ctrl(600, 1) || first.reply_low(0) != clp_ctrl(600, 1))
+        fail($sformatf("control register %08h and %08h after a fabric reset", m.reply_low(2), first.reply_low(0)));
+      check_counters();
+      set_clp(32, 0);
+    endtask
+
     // reads of an idle queue straight after reads of a queue whose one-cell frames keep arriving; the idle
     // queue's state is exact, so nothing of the busy queue may show in its reply
     task test_queue_reads();
@@ -2013,6 +2231,8 @@
         "shift_phase": test_shift_phase();
         "overflow": test_overflow();
         "header_writes": test_header_writes();
+        "clp_discard": test_clp_discard();
+        "clp_reset": test_clp_reset();
         default: fail({"unknown test ", name});
       endcase
     endtask
