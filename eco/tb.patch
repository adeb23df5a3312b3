Release 1.2, EFCI marking: the reference model marks and counts cells, and the bench gains the marking runs
(marking_edge, marking_write, marking_reset, marking_fabric, and NAME:marking for the existing tests). Applied by make
to a copy of tb/.

diff -ruN a/tb/sungari_ref.sv b/tb/sungari_ref.sv
--- a/tb/sungari_ref.sv
+++ b/tb/sungari_ref.sv
@@ -34,6 +34,8 @@
   localparam int CNT_CELLS_SENT = 9;
   localparam int CNT_MGMT_CELLS = 10;
   localparam int CNT_EGRESS_LOST = 11;
+  localparam int CNT_CELLS_MARKED = 12;
+  localparam int COUNTERS = 13;
 
   // connection types
   localparam int TYPE_DISABLED = 0;
@@ -41,6 +43,8 @@
   localparam int TYPE_MERGE = 2;
 
   localparam bit [31:0] CTRL_RESET = (32'd8 << 25) | 32'd32;
+  localparam bit [31:0] CTRL_MARKING = 32'h2000_0000;
+  localparam bit [31:0] CTRL_STORED = 32'h3FFF_FFFF;
   localparam int BUF_LATENCY = 4;
 
   // a management cell holds its own slot while it runs, so an idle chip reports one slot fewer
@@ -80,6 +84,7 @@
   endfunction
 
   typedef class mgmt_cell;
+  typedef class slot_hold;
 
   class ingress_cell;
     bit [31:0] w[14];
@@ -90,6 +95,7 @@
     int fate;
     int lead;
     int alt_queue = -1;
+    slot_hold hold;
 
     function int conn();
       return int'(w[0][8:0]);
@@ -113,6 +119,7 @@
     bit deferred[4];
     bit done;
     int mq_version[4];
+    slot_hold hold;
 
     function void add(int op, bit [21:0] argument, bit [31:0] data_high, bit [31:0] data_low);
       if (count >= 4) begin
@@ -155,6 +162,7 @@
     int next;
     bit lossy;
     bit dead;
+    slot_hold hold;
   endclass
 
   class frame_record;
@@ -173,6 +181,34 @@
     bit judged;
   endclass
 
+  // a buffer slot, with the times at the pins that bound when it was held
+  class slot_hold;
+    realtime start_time;
+    realtime end_time;
+    bit stored;
+    bit gone;
+    int freed_seq = -1;
+    realtime freed_time;
+    copy_record copy;
+    frame_record frame;
+    mgmt_cell request;
+
+    function bit unsure();
+      if (copy != null) return copy.lossy;
+      if (frame != null) return frame.maybe || frame.lossy;
+      if (request != null) return request.optional;
+      return 1;
+    endfunction
+  endclass
+
+  // a control register value, and when it was surely in force
+  class ctrl_version;
+    bit [31:0] value;
+    mgmt_cell request;
+    int sure_seq = -1;
+    realtime sure_time = -1;
+  endclass
+
   class sungari_model;
     bit [31:0] conn_config[SLOTS];
     bit conn_open[SLOTS];
@@ -209,6 +245,15 @@
     int replies_seen;
     bit lossy_window;
 
+    // slots and control values that a marking decision may have seen
+    slot_hold holds[$];
+    ctrl_version versions[$];
+    realtime cell_start;
+    bit receiving;
+    int marks_set;
+    int marks_exact;
+    int marks_free;
+
     // copies and merged cells still due while the bench knows both kinds wait
     bit turns_checked;
     int turns_due[2];
@@ -251,6 +296,15 @@
       leaf_queue.delete();
       active.delete();
       reply_expect.delete();
+      holds.delete();
+      versions.delete();
+      begin
+        ctrl_version version;
+        version = new();
+        version.value = CTRL_RESET;
+        version.sure_time = $realtime;
+        versions.push_back(version);
+      end
     endfunction
 
     function bit [31:0] unique_tag();
@@ -294,7 +348,10 @@
       case (kind_of(c))
         TYPE_REPLICATE: replicate(item);
         TYPE_MERGE: merge(item);
-        default: count(CNT_DROP_DISABLED);
+        default: begin
+          count(CNT_DROP_DISABLED);
+          dropped();
+        end
       endcase
     endfunction
 
@@ -305,6 +362,7 @@
       bit eof;
       c = item.conn();
       count(CNT_DROP_FRAMING);
+      dropped();
       if (c == MGMT_CONN || kind_of(c) != TYPE_MERGE) return;
       if (lossy_window) conn_window[c] = 1;
       eof = item.words >= 2 && is_eof(item.w[1]);
@@ -318,7 +376,10 @@
     endfunction
 
     function void discard_open(int c);
-      if (open_frame[c] != null) open_frame[c].dead = 1;
+      if (open_frame[c] != null) begin
+        open_frame[c].dead = 1;
+        foreach (open_frame[c].cells[i]) if (open_frame[c].cells[i].hold != null) open_frame[c].cells[i].hold.gone = 1;
+      end
       open_frame[c] = null;
       conn_open[c] = 0;
       conn_cells[c] = 0;
@@ -336,10 +397,12 @@
       if (n > 1024) n = 1024;
       if (n == 0) begin
         count(CNT_DROP_NO_LEAF);
+        dropped();
         return;
       end
       if (item.fate == FATE_NO_SLOT) begin
         count(CNT_DROP_NO_SLOT);
+        dropped();
         return;
       end
       record = new();
@@ -355,6 +418,8 @@
         record.words.push_back(leaf[number]);
         leaf_queue[record.conn * 1024 + number].push_back(record.id);
       end
+      record.hold = new_hold(1);
+      record.hold.copy = record;
       copies[record.id] = record;
       active.push_back(record);
       tag_kind[item.w[2]] = 1;
@@ -382,11 +447,13 @@
 
       if (conn_discarding[c]) begin
         count(CNT_DROP_DISCARD);
+        dropped();
         if (eof) conn_discarding[c] = 0;
         return;
       end
       if (item.fate == FATE_NO_SLOT) begin
         count(CNT_DROP_NO_SLOT);
+        dropped();
         if (conn_open[c]) discard_open(c);
         else count(CNT_FRAMES_DISCARDED);
         conn_discarding[c] = !eof;
@@ -394,12 +461,14 @@
       end
       if (item.fate == FATE_EARLY_DISCARD && !conn_open[c]) begin
         count(CNT_DROP_DISCARD);
+        dropped();
         count(CNT_FRAMES_DISCARDED);
         conn_discarding[c] = !eof;
         return;
       end
       if (conn_open[c] && limit != 0 && conn_cells[c] + 1 > int'(limit)) begin
         count(CNT_DROP_DISCARD);
+        dropped();
         discard_open(c);
         conn_discarding[c] = !eof;
         return;
@@ -419,6 +488,8 @@
       if (item.alt_queue >= 0) frame.alt_queue = item.alt_queue;
       if (lossy_window) frame.lossy = 1;
       frame.cells.push_back(item);
+      item.hold = new_hold(1);
+      item.hold.frame = frame;
       tag_kind[item.w[2]] = 2;
       tag_ref[item.w[2]] = frame.id;
       tag_index[item.w[2]] = frame.cells.size() - 1;
@@ -479,6 +550,8 @@
     function void predict(mgmt_cell m, bit [31:0] own[14]);
       bit [31:0] request[12];
       m.payload(request);
+      m.hold = new_hold(1);
+      m.hold.request = m;
       count(CNT_CELLS_ACCEPTED);
       count(CNT_MGMT_CELLS);
       for (int k = 0; k < 4; k++) begin
@@ -560,17 +633,18 @@
             int index;
             index = int'(argument[3:0]);
             high = 0;
-            low = index < 12 ? counter[index] : 32'h0;
-            if (index < 12 && !(m.quiet && counter_exact[index])) mask_low = 0;
+            low = index < COUNTERS ? counter[index] : 32'h0;
+            if (index < COUNTERS && !(m.quiet && counter_exact[index])) mask_low = 0;
           end
           OP_CTRL_READ: begin
             high = 0;
             low = ctrl;
           end
           OP_CTRL_WRITE: begin
-            ctrl = m.lo[k];
+            ctrl = m.lo[k] & CTRL_STORED;
             high = 0;
             low = ctrl;
+            ctrl_written(m, ctrl);
           end
           OP_BUF_READ: begin
             int bank;
@@ -590,9 +664,10 @@
           end
           OP_FABRIC_RESET: ;
           OP_FREE_READ: begin
+            bit exact;
             high = 0;
-            low = IDLE_FREE_SEEN;
-            if (!m.quiet) mask_low = 0;
+            low = IDLE_FREE_SEEN - open_cells(exact);
+            if (!m.quiet || !exact) mask_low = 0;
           end
           default: error = 1;
         endcase
@@ -710,6 +785,11 @@
       end
       m.got = w;
       m.done = 1;
+      freed(m.hold);
+      foreach (versions[i]) if (versions[i].request == m) begin
+        versions[i].sure_seq = cells_seen;
+        versions[i].sure_time = $realtime;
+      end
     endfunction
 
     function void copy_out(bit [31:0] w[14]);
@@ -750,13 +830,16 @@
         void'(leaf_queue[key].pop_front());
       end
       if (leaf_queue[key].size() > 0 && leaf_queue[key][0] == id) void'(leaf_queue[key].pop_front());
-      check_body(w, record.w, {w[0][3:0], w[1][31:4]}, "copy");
+      check_body(w, record.w, {w[0][3:0], w[1][31:4]}, "copy", record.hold, record.hold);
+      if (record.next >= record.leaves.size()) freed(record.hold);
     endfunction
 
-    function void check_body(bit [31:0] w[14], bit [31:0] source[14], bit [31:0] route, string what);
+    function void check_body(bit [31:0] w[14], bit [31:0] source[14], bit [31:0] route, string what,
+                             slot_hold own, slot_hold ready);
       bit [31:0] header;
       header = {route[27:0], source[1][3:0]};
-      if (w[1] != header) fail($sformatf("%s header %08h, expected %08h", what, w[1], header));
+      if (((w[1] ^ header) & ~32'h4) != 0) fail($sformatf("%s header %08h, expected %08h", what, w[1], header));
+      else judge_mark(w[1], source[1][3:0], own, ready, what);
       for (int i = 2; i < 14; i++)
         if (w[i] != source[i]) fail($sformatf("%s payload word %0d: %08h, expected %08h", what, i - 2, w[i], source[i]));
     endfunction
@@ -824,7 +907,8 @@
       end else if (route != frame.route) begin
         fail($sformatf("frame of connection %0d changed VC within the frame: %08h then %08h", frame.conn, frame.route, route));
       end
-      check_body(w, frame.cells[index].w, route, "merged cell");
+      check_body(w, frame.cells[index].w, route, "merged cell", frame.cells[index].hold, frame.cells[$].hold);
+      freed(frame.cells[index].hold);
       frame.next = index + 1;
       frame.seen++;
       if (frame.next >= frame.cells.size()) void'(mq_expect[queue].pop_front());
@@ -845,11 +929,158 @@
         fail($sformatf("frame of connection %0d: cell %0d left where cell %0d was due", frame.conn, index, frame.next));
         if (index < frame.next) return;
       end
-      check_body(w, frame.cells[index].w, route, "merged cell");
+      check_body(w, frame.cells[index].w, route, "merged cell", frame.cells[index].hold, frame.cells[$].hold);
+      freed(frame.cells[index].hold);
       frame.next = index + 1;
       frame.seen++;
     endfunction
 
+    // congestion marking
+
+    function slot_hold new_hold(bit stored);
+      slot_hold hold;
+      hold = new();
+      hold.start_time = cell_start;
+      hold.end_time = $realtime;
+      hold.stored = stored;
+      hold.gone = !stored;
+      holds.push_back(hold);
+      return hold;
+    endfunction
+
+    // a cell that was not stored may still have held a slot while it was received
+    function void dropped();
+      void'(new_hold(0));
+    endfunction
+
+    function void freed(slot_hold hold);
+      if (hold == null || hold.freed_seq >= 0) return;
+      hold.freed_seq = cells_seen;
+      hold.freed_time = $realtime;
+      if (cells_seen % 16 == 0 && holds.size() > 64) prune();
+    endfunction
+
+    function void prune();
+      slot_hold keep[$];
+      foreach (holds[i]) if (holds[i].freed_seq < 0 || holds[i].freed_seq >= cells_seen - 1) keep.push_back(holds[i]);
+      holds = keep;
+    endfunction
+
+    // nothing is in flight, so the slots of dropped, discarded and lost cells are free and every control
+    // write has taken effect
+    function void idle_point();
+      slot_hold keep[$];
+      foreach (holds[i]) begin
+        slot_hold hold;
+        hold = holds[i];
+        if (hold.freed_seq >= 0 || hold.gone) continue;
+        if (hold.unsure() && !(hold.frame != null && open_frame[hold.frame.conn] == hold.frame)) continue;
+        keep.push_back(hold);
+      end
+      holds = keep;
+      foreach (versions[i]) if (versions[i].sure_time < 0) versions[i].sure_time = $realtime;
+      while (versions.size() > 1) void'(versions.pop_front());
+    endfunction
+
+    function int open_cells(output bit exact);
+      int total;
+      total = 0;
+      exact = 1;
+      for (int c = 0; c < SLOTS; c++) begin
+        if (open_frame[c] == null) continue;
+        total += open_frame[c].cells.size();
+        if (open_frame[c].maybe || open_frame[c].lossy) exact = 0;
+      end
+      return total;
+    endfunction
+
+    function void ctrl_written(mgmt_cell m, bit [31:0] value);
+      ctrl_version version;
+      version = new();
+      version.value = value;
+      version.request = m;
+      versions.push_back(version);
+    endfunction
+
+    // slots in use at the decision of a leaving cell: the low count takes the stored cells that arrived before
+    // the cell could be decided and had not left before it, the high count every cell that may still have held
+    // a slot; the cell just ahead of it on the egress bus may not have freed its slot yet
+    function void slots_used(slot_hold own, slot_hold ready, output int low, output int high);
+      low = 1;
+      high = 1 + int'(receiving);
+      foreach (holds[i]) begin
+        slot_hold hold;
+        hold = holds[i];
+        if (hold == own) continue;
+        if (hold.stored && !hold.gone && hold.freed_seq < 0 && !hold.unsure() && hold.end_time <= ready.end_time) low++;
+        if (hold.freed_seq < 0 || (hold.freed_seq >= cells_seen - 1 && hold.freed_time >= ready.start_time)) high++;
+      end
+    endfunction
+
+    // a control value may be in force unless the next one was surely written before the cell was decided
+    function bit version_possible(int i, slot_hold ready);
+      ctrl_version next;
+      if (i + 1 >= versions.size()) return 1;
+      next = versions[i + 1];
+      if (next.sure_seq >= 0 && next.sure_seq < cells_seen) return 0;
+      if (next.sure_time >= 0 && next.sure_time < ready.start_time) return 0;
+      return 1;
+    endfunction
+
+    function void judge_mark(bit [31:0] header, bit [3:0] arrived, slot_hold own, slot_hold ready, string what);
+      bit may_set;
+      bit may_clear;
+      bit bounded;
+      int low;
+      int high;
+      if (arrived[3] || arrived[2]) begin
+        if (header[2] != arrived[2]) fail($sformatf("%s header %08h: EFCI changed on a cell that arrived with PTI %03b",
+                                                    what, header, arrived[3:1]));
+        return;
+      end
+      if (own == null || ready == null) begin
+        fail($sformatf("%s header %08h has no slot on record", what, header));
+        return;
+      end
+      low = 0;
+      high = 0;
+      foreach (versions[i]) begin
+        bit [31:0] value;
+        int threshold;
+        if (!version_possible(i, ready)) continue;
+        value = versions[i].value;
+        threshold = int'(value[9:0]);
+        if (!value[29] || threshold == 0) begin
+          may_clear = 1;
+        end else if (threshold >= 256) begin
+          may_set = 1;
+        end else begin
+          if (!bounded) slots_used(own, ready, low, high);
+          bounded = 1;
+          if (SLOTS - high < 2 * threshold) may_set = 1;
+          if (SLOTS - low >= 2 * threshold) may_clear = 1;
+        end
+      end
+      if (may_set && may_clear) marks_free++;
+      else marks_exact++;
+      if (header[2]) begin
+        marks_set++;
+        count(CNT_CELLS_MARKED);
+        if (!may_set) fail($sformatf("%s header %08h marked; free slots %0d to %0d, control %s", what, header,
+                                     SLOTS - high, SLOTS - low, show_versions(ready)));
+      end else if (!may_clear) begin
+        fail($sformatf("%s header %08h not marked; free slots %0d to %0d, control %s", what, header,
+                       SLOTS - high, SLOTS - low, show_versions(ready)));
+      end
+    endfunction
+
+    function string show_versions(slot_hold ready);
+      string text;
+      text = "";
+      foreach (versions[i]) if (version_possible(i, ready)) text = {text, $sformatf(" %08h", versions[i].value)};
+      return text;
+    endfunction
+
     // bookkeeping
 
     function int outstanding();
diff -ruN a/tb/sungari_tb.sv b/tb/sungari_tb.sv
--- a/tb/sungari_tb.sv
+++ b/tb/sungari_tb.sv
@@ -45,6 +45,8 @@
     mgmt_cell batch;
     bit walk_pending = 0;
     int runts = 0;
+    bit [31:0] ctrl_force = 0;
+    bit figures = 1;
 
     function new(virtual sungari_pins pins);
       this.pins = pins;
@@ -191,6 +193,7 @@
         wait_ing(150);
         if (model.outstanding() == 0 && seen == model.cells_seen && monitor_count == 0) break;
       end
+      model.idle_point();
     endtask
 
     task wait_ing(int cycles);
@@ -217,6 +220,7 @@
       ingress_cell item;
       bit [31:0] words[12];
       while (m.count < 4) m.add(OP_NOP, 22'(random_word()), random_word(), random_word());
+      for (int k = 0; k < 4; k++) if (m.cmd[k][31:28] == 4'(OP_CTRL_WRITE)) m.lo[k] |= ctrl_force;
       mgmt_sequence++;
       m.header = (random_word() & 32'hFFF0_000F) | {12'b0, 16'(mgmt_sequence), 4'b0};
       item = new();
@@ -313,14 +317,15 @@
 
     // take the counters as they stand after a step whose counts the model cannot know
     task resync_counters();
-      for (int group = 0; group < 3; group++) begin
+      for (int group = 0; group < 4; group++) begin
         mgmt_cell m;
         m = new_mgmt();
         for (int k = 0; k < 4; k++) m.add(OP_CNT_READ, 22'(group * 4 + k), random_word(), random_word());
-        for (int k = 0; k < 4; k++) m.loose[k] = 1;
+        for (int k = 0; k < 4; k++) m.loose[k] = group * 4 + k < COUNTERS;
         mgmt_quiet(m);
         // the reply that carried the count has been counted as sent since
-        for (int k = 0; k < 4; k++) model.set_counter(group * 4 + k, m.reply_low(k) + 32'(group * 4 + k == CNT_CELLS_SENT));
+        for (int k = 0; k < 4; k++)
+          if (group * 4 + k < COUNTERS) model.set_counter(group * 4 + k, m.reply_low(k) + 32'(group * 4 + k == CNT_CELLS_SENT));
       end
     endtask
 
@@ -428,7 +433,7 @@
       accepted = model.counter[CNT_CELLS_ACCEPTED] - start_accepted;
       egress = model.copies_seen + model.merged_seen - start_egress;
       if (accepted == 0 || egress == 0) fail("no traffic in the sustained window");
-      else begin
+      else if (figures) begin
         $display("FIGURE cell_cycles %0.2f", real'(cycles) / real'(accepted));
         $display("FIGURE copy_cycles %0.2f", real'(cycles) / real'(egress));
       end
@@ -489,6 +494,7 @@
           note_latency(m);
         end
       end
+      if (!figures) return;
       $display("FIGURE read_latency_min %0d", latency_min);
       $display("FIGURE read_latency_max %0d", latency_max);
       for (int bank = 0; bank < 8; bank++)
@@ -1376,7 +1382,405 @@
       check_counters();
     endtask
 
-    task run_test(string name);
+    // congestion marking
+
+    task setup_marking();
+      write_leaves(800, 48);
+      setup_replicate(120, 800, 1);
+      setup_replicate(121, 801, 2);
+      setup_replicate(122, 803, 3);
+      setup_replicate(123, 806, 40);
+      for (int q = 16; q < 20; q++) write_queue(q, queue_header(q));
+      setup_merge(130, 16);
+      setup_merge(131, 17);
+      setup_merge(140, 18);
+      setup_merge(141, 19);
+      batch_flush();
+      wait_idle();
+    endtask
+
+    // age walk off, so that open frames hold their slots
+    function bit [31:0] marking_ctrl(int threshold, bit enable);
+      return (enable ? CTRL_MARKING : 32'h0) | 32'(threshold);
+    endfunction
+
+    task set_marking(int threshold, bit enable);
+      mgmt_cell m;
+      m = new_mgmt();
+      m.add(OP_CTRL_WRITE, above(0), random_word(), marking_ctrl(threshold, enable));
+      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
+      mgmt_quiet(m);
+    endtask
+
+    function int held_slots();
+      bit exact;
+      return model.open_cells(exact);
+    endfunction
+
+    // the first 208 held cells go to connection 130, the rest to 131, with OAM cells among them
+    task hold_slots(int target);
+      int held;
+      for (int c = 130; c < 132; c++)
+        if (model.conn_discarding[c] || model.conn_unsure[c]) send_user(c, 1);
+      held = held_slots();
+      for (int i = held; i < target; i++) begin
+        int conn;
+        conn = i < 208 ? 130 : 131;
+        if (i % 8 == 5) push(data_cell(conn, {1'b1, 2'(random_below(4))}, 1'(random_below(2))));
+        else send_user(conn, 0);
+      end
+      wait_idle();
+      if (held_slots() != target) fail($sformatf("%0d slots held by open frames, expected %0d", held_slots(), target));
+    endtask
+
+    function ingress_cell probe_cell(int conn, bit [2:0] pti);
+      ingress_cell item;
+      item = data_cell(conn, pti, 1'(random_below(2)));
+      return item;
+    endfunction
+
+    // cells sent one at a time onto a steady fill level, each judged exactly: copies of two and three
+    // leaves and a one-cell frame, then OAM, RM and EFCI cells that must leave as they came
+    task probe(bit marked, bit merged, int discard_conn = -1);
+      bit [2:0] side[5] = '{3'b100, 3'b101, 3'b110, 3'b010, 3'b011};
+      mgmt_cell m;
+      int exact_before;
+      int free_before;
+      int set_before;
+      int expected;
+      m = new_mgmt();
+      m.add(OP_FREE_READ, above(0), random_word(), random_word());
+      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
+      mgmt_quiet(m);
+      exact_before = model.marks_exact;
+      free_before = model.marks_free;
+      set_before = model.marks_set;
+      push(probe_cell(121, 3'b000));
+      wait_idle();
+      push(probe_cell(122, 3'b001));
+      wait_idle();
+      expected = 5;
+      if (merged) begin
+        push(probe_cell(140, 3'b001));
+        wait_idle();
+        expected++;
+      end
+
+      // with the buffer nearly full these go one at a time, so that none finds too few free slots
+      foreach (side[i]) begin
+        push(probe_cell(120, side[i]));
+        if (held_slots() > 500) wait_idle();
+      end
+      if (discard_conn >= 0) begin
+        send_user(discard_conn, 0, FATE_EARLY_DISCARD);
+        send_user(discard_conn, 0);
+        send_user(discard_conn, 1);
+      end
+      wait_idle();
+      if (model.marks_free != free_before)
+        fail($sformatf("%0d probe cells at %0d free slots not judged exactly", model.marks_free - free_before, free_of(m, 0)));
+      if (model.marks_exact - exact_before != expected)
+        fail($sformatf("%0d probe cells judged, expected %0d", model.marks_exact - exact_before, expected));
+      if (model.marks_set - set_before != (marked ? expected : 0))
+        fail($sformatf("%0d probe cells marked at %0d free slots, expected %0d", model.marks_set - set_before,
+                       free_of(m, 0), marked ? expected : 0));
+    endtask
+
+    // a held frame closed and sent whole while its own slots free up, so the free-slot count rises
+    // through twice the threshold; only the cell right after the crossing may go either way
+    task release_frame(int conn, int threshold);
+      int free_before;
+      int set_before;
+      int cells;
+      int low;
+      cells = model.conn_cells[conn] + 1;
+      low = SLOTS - held_slots() - 1;
+      set_marking(threshold, 1);
+      free_before = model.marks_free;
+      set_before = model.marks_set;
+      send_user(conn, 1);
+      wait_idle();
+      if (model.marks_free - free_before > 1)
+        fail($sformatf("%0d cells of a draining frame judged either way", model.marks_free - free_before));
+      $display("frame of %0d cells drained from %0d free slots at threshold %0d: %0d marked", cells, low, threshold,
+               model.marks_set - set_before);
+    endtask
+
+    // control writes and reads among other commands, one cell at a time and back to back, with the reply
+    // port left at 0 so that every reply's port is known
+    task mix_ctrl_commands();
+      for (int n = 0; n < 32; n++) begin
+        mgmt_cell m;
+        m = new_mgmt();
+        for (int k = 0; k < 4; k++) begin
+          case (random_below(7))
+            0, 1: m.add(OP_CTRL_WRITE, above(0), random_word(), random_word() & 32'h3E1F_FFFF);
+            2: m.add(OP_CTRL_READ, above(0), random_word(), random_word());
+            3: m.add(OP_LEAF_WRITE, 22'(900 + random_below(20)) | above(10), random_word(), random_word());
+            4: m.add(OP_CONN_WRITE, 22'(200 + random_below(10)) | above(9), random_word(), random_word() & 32'h3FFF_FFFC);
+            5: m.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED + random_below(4)) | above(4), random_word(), random_word());
+            default: m.add(OP_NOP, 22'(random_word()), random_word(), random_word());
+          endcase
+        end
+        if (n < 16) mgmt_quiet(m);
+        else mgmt_send(m);
+      end
+      wait_idle();
+    endtask
+
+    task test_marking_edge();
+      mgmt_cell m;
+      setup_marking();
+      mix_ctrl_commands();
+
+      // bit 29 reads back, bits 31:30 read zero
+      m = new_mgmt();
+      m.add(OP_CTRL_WRITE, above(0), random_word(), marking_ctrl(32, 1) | 32'hC000_0000);
+      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
+      m.add(OP_CTRL_WRITE, above(0), random_word(), marking_ctrl(256, 0) | 32'h8000_0000);
+      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
+      mgmt_quiet(m);
+
+      // disabled, nothing is marked or counted
+      probe(0, 1);
+      check_counters();
+
+      // thresholds whose double is above every free-slot count
+      set_marking(256, 1);
+      probe(1, 1);
+      set_marking(512, 1);
+      probe(1, 0);
+      set_marking(600, 1);
+      probe(1, 0, 141);
+      set_marking(1023, 1);
+      probe(1, 0, 141);
+      check_counters();
+
+      // free slots 2T and 2T - 1 at the decision
+      set_marking(200, 1);
+      hold_slots(111);
+      probe(0, 1);
+      hold_slots(112);
+      probe(1, 1);
+      set_marking(100, 1);
+      hold_slots(311);
+      probe(0, 1);
+      hold_slots(312);
+      probe(1, 1);
+      set_marking(2, 1);
+      hold_slots(507);
+      probe(0, 1);
+      hold_slots(508);
+      probe(1, 1);
+
+      // threshold 0 never marks, with the buffer nearly full
+      set_marking(0, 1);
+      probe(0, 1);
+      check_counters();
+
+      release_frame(131, 150);
+      release_frame(130, 200);
+      check_counters();
+      set_marking(32, 0);
+    endtask
+
+    // the enable and the threshold rewritten while copies and frames leave
+    task test_marking_write();
+      int from_threshold[6] = '{300, 300, 0, 300, 150, 200};
+      bit from_enable[6] = '{0, 1, 1, 1, 1, 1};
+      int to_threshold[6] = '{300, 300, 300, 0, 200, 150};
+      bit to_enable[6] = '{1, 0, 1, 1, 1, 1};
+      setup_marking();
+      for (int round = 0; round < 12; round++) begin
+        int pick;
+        int exact_before;
+        int free_before;
+        int set_before;
+        mgmt_cell m;
+        pick = round % 6;
+        if (pick == 4 && held_slots() == 0) hold_slots(112);
+        set_marking(from_threshold[pick], from_enable[pick]);
+        exact_before = model.marks_exact;
+        free_before = model.marks_free;
+        set_before = model.marks_set;
+        push(probe_cell(123, 3'b000));
+        send_frame(140, 6);
+        m = new_mgmt();
+        m.add(OP_CTRL_WRITE, above(0), random_word(), marking_ctrl(to_threshold[pick], to_enable[pick]));
+        mgmt_send(m);
+        ing_queue[$].lead = 5 + round * 23;
+        send_frame(141, 8);
+        for (int i = 0; i < 4; i++) send_user(121 + i % 2, random_below(2));
+        mgmt_wait(m);
+        wait_idle();
+        if (model.marks_free - free_before > 12)
+          fail($sformatf("%0d cells judged either way around one control write", model.marks_free - free_before));
+        $display("write %08h to %08h: %0d cells exact, %0d either way, %0d marked", marking_ctrl(from_threshold[pick],
+                 from_enable[pick]), marking_ctrl(to_threshold[pick], to_enable[pick]), model.marks_exact - exact_before,
+                 model.marks_free - free_before, model.marks_set - set_before);
+        if (pick == 5) check_counters();
+      end
+      send_user(130, 1);
+      wait_idle();
+      check_counters();
+      set_marking(32, 0);
+    endtask
+
+    // rst_n in mid-traffic while every cell is marked; the enable and the count are cleared, and a management
+    // cell and a user cell go in the first cycle that ing_ready allows
+    task test_marking_reset();
+      for (int round = 0; round < 3; round++) begin
+        mgmt_cell m;
+        int set_before;
+        setup_marking();
+        set_marking(round == 1 ? 300 : 150, 1);
+        hold_slots(300);
+        egr_mode = round == 2 ? 2 : 1;
+        set_before = model.marks_set;
+        push(probe_cell(123, 3'b000));
+        send_frame(140, 5);
+        for (int i = 0; i < 6; i++) send_user(121 + i % 2, random_below(2));
+        send_frame(141, 4);
+        while (model.marks_set - set_before < 10 + round * 7) @(posedge pins.ing_clk);
+        send_user(122, 0);
+        while (!ing_busy) @(posedge pins.ing_clk);
+        repeat (2 + round * 5) @(posedge pins.ing_clk);
+        #(1.1 + round);
+        runt_allowed = 1;
+        pulse_reset(60 + round * 17);
+        ing_queue.delete();
+        model.uncertain_counters(16'(1 << CNT_DROP_FRAMING));
+        egr_mode = 2;
+
+        m = new_mgmt();
+        m.add(OP_CTRL_READ, 0, 0, 0);
+        m.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
+        m.add(OP_CNT_READ, 22'(CNT_CELLS_SENT), 0, 0);
+        m.add(OP_CONN_READ, 22'(121), 0, 0);
+        mgmt_send(m);
+        send_user(121, 0);
+        mgmt_wait(m, 500_000);
+        runt_allowed = 0;
+        if (m.reply_low(0) != CTRL_RESET) fail($sformatf("control register %08h after reset", m.reply_low(0)));
+        if (m.reply_low(1) != 0) fail($sformatf("CELLS_MARKED %0d after reset", m.reply_low(1)));
+        if (m.reply_low(2) != 0) fail($sformatf("CELLS_SENT %0d after reset", m.reply_low(2)));
+        check_counters();
+        resync_counters();
+
+        // the enable stays off until written, whatever the threshold
+        setup_marking();
+        set_marking(300, 0);
+        hold_slots(round * 100);
+        probe(0, 1);
+        set_marking(300, 1);
+        probe(1, 1);
+        send_user(130, 1);
+        wait_idle();
+        check_counters();
+      end
+      set_marking(32, 0);
+    endtask
+
+    // FABRIC_RESET keeps the enable and the count: at idle exactly, in mid-traffic from what the pins saw
+    task test_marking_fabric();
+      mgmt_cell m;
+      setup_marking();
+      set_marking(300, 1);
+      probe(1, 1);
+      m = new_mgmt();
+      m.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
+      m.add(OP_FABRIC_RESET, above(0), random_word(), random_word());
+      m.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
+      m.add(OP_CTRL_READ, 0, 0, 0);
+      runt_allowed = 1;
+      mgmt_quiet(m);
+      runt_allowed = 0;
+      walk_pending = 1;
+      if (m.reply_low(0) == 0) fail("no cell marked before the fabric reset at idle");
+      for (int c = 130; c < 142; c += c == 131 ? 9 : 1) send_user(c, 1);
+      wait_idle();
+      probe(1, 1);
+
+      for (int round = 0; round < 3; round++) begin
+        mgmt_cell reset_cell;
+        mgmt_cell first;
+        int low;
+        int runts_before;
+        int seen_before;
+        bit [31:0] count_before;
+        bit [31:0] lost_before;
+        bit [31:0] lost;
+        bit [31:0] least;
+        set_marking(150, 1);
+        hold_slots(300);
+        probe(1, 1);
+
+        egr_mode = round == 0 ? 2 : 1;
+        push(probe_cell(123, 3'b000));
+        send_frame(140, 5);
+        for (int i = 0; i < 5; i++) send_user(121 + i % 2, random_below(2));
+        drain_ingress();
+        wait_ing(40 + round * 60);
+        runt_allowed = 1;
+        runts_before = runts;
+        seen_before = model.marks_set;
+        count_before = model.counter[CNT_CELLS_MARKED];
+        lost_before = model.counter[CNT_EGRESS_LOST];
+        model.make_lossy();
+        model.lossy_window = 1;
+        model.uncertain_counters(16'hFFFF);
+        reset_cell = new_mgmt();
+        reset_cell.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
+        reset_cell.add(OP_FABRIC_RESET, above(0), random_word(), random_word());
+        reset_cell.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
+        mgmt_send(reset_cell);
+        low = 0;
+        while (low < 12) begin
+          @(posedge pins.ing_clk);
+          low = pins.ing_ready ? 0 : low + 1;
+        end
+        walk_pending = 1;
+        first = new_mgmt();
+        first.add(OP_CTRL_READ, 0, 0, 0);
+        first.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
+        first.add(OP_CNT_READ, 22'(CNT_EGRESS_LOST), 0, 0);
+        first.add(OP_CONN_READ, 22'(130), 0, 0);
+        for (int k = 0; k < 4; k++) first.sure[k] = 1;
+        mgmt_send(first);
+        send_user(121, 0);
+        mgmt_wait(reset_cell, 500_000);
+        mgmt_wait(first, 500_000);
+        egr_mode = 2;
+        wait_idle();
+        runt_allowed = 0;
+        if (!first.reply_low(0)[29]) fail($sformatf("control register %08h after a fabric reset", first.reply_low(0)));
+        if (reset_cell.reply_low(2) < reset_cell.reply_low(0) || first.reply_low(1) < reset_cell.reply_low(2))
+          fail($sformatf("CELLS_MARKED %0d, %0d, %0d across a fabric reset", reset_cell.reply_low(0),
+                         reset_cell.reply_low(2), first.reply_low(1)));
+
+        // the count holds every marked cell seen, and may hold marked cells lost from the egress FIFO
+        m = new_mgmt();
+        m.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
+        m.add(OP_CNT_READ, 22'(CNT_EGRESS_LOST), 0, 0);
+        m.loose[0] = 1;
+        m.loose[1] = 1;
+        mgmt_quiet(m);
+        least = count_before + 32'(model.marks_set - seen_before);
+        lost = m.reply_low(1) - lost_before + 32'(runts - runts_before);
+        if (m.reply_low(0) < least || m.reply_low(0) > least + lost)
+          fail($sformatf("CELLS_MARKED %0d after a fabric reset, expected %0d to %0d", m.reply_low(0), least, least + lost));
+        for (int c = 130; c < 142; c += c == 131 ? 9 : 1) send_user(c, 1);
+        wait_idle();
+        resync_counters();
+        model.settle(lost != 0 || runts != runts_before);
+
+        // the held frames were discarded, so the buffer is no longer congested
+        probe(0, 1);
+      end
+      set_marking(32, 0);
+    endtask
+
+    task run_one(string name);
       case (name)
         "workload": test_workload();
         "latency": test_latency();
@@ -1390,10 +1794,65 @@
         "age": test_age();
         "links": test_links();
         "lookup": test_lookup();
+        "marking_edge": test_marking_edge();
+        "marking_write": test_marking_write();
+        "marking_reset": test_marking_reset();
+        "marking_fabric": test_marking_fabric();
         default: fail({"unknown test ", name});
       endcase
     endtask
 
+    // the end of every test: all expected cells out, free slots and counters as the model has them
+    task close_test();
+      wait_idle();
+      check_free_idle();
+      check_counters();
+      model.settle();
+      if (model.outstanding() != 0) model.report_missing();
+      $display("marking: %0d cells judged exactly, %0d either way, %0d marked", model.marks_exact, model.marks_free,
+               model.marks_set);
+    endtask
+
+    // tests named in a list run in turn, each from a chip reset; NAME:marking runs a test with the enable
+    // forced into every control write
+    task run_test(string list);
+      string names[$];
+      int from;
+      from = 0;
+      for (int i = 0; i <= list.len(); i++) begin
+        if (i < list.len() && list[i] != ",") continue;
+        names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+      foreach (names[i]) begin
+        string name;
+        bit marking;
+        name = names[i];
+        marking = name.len() > 8 && name.substr(name.len() - 8, name.len() - 1) == ":marking";
+        if (marking) name = name.substr(0, name.len() - 9);
+        if (i > 0) begin
+          pulse_reset(40);
+          egr_mode = 2;
+          ing_gap_max = 0;
+          ing_late = 0;
+          walk_pending = 0;
+          while (pins.ing_ready !== 1'b1) @(posedge pins.ing_clk);
+          wait_cycles(4);
+        end
+        if (marking) $display("test %s with marking enabled", name);
+        else $display("test %s", name);
+        deadline = $realtime + 3_000_000;
+        ctrl_force = marking ? CTRL_MARKING : 32'h0;
+        figures = !marking;
+        if (marking) begin
+          write_ctrl(CTRL_RESET);
+          batch_flush();
+        end
+        run_one(name);
+        close_test();
+      end
+    endtask
+
 
 endclass
 
@@ -1512,6 +1971,8 @@
       env.model.fabric_walk();
       env.walk_pending = 0;
     end
+    env.model.cell_start = $realtime;
+    env.model.receiving = 1;
     for (int i = 0; i < item.words; i++) begin
       if (i > 0) begin
         for (int g = 0; g < item.gap[i]; g++) begin
@@ -1527,6 +1988,7 @@
       drive_word(0, env.random_word());
     end
     env.cells_driven++;
+    env.model.receiving = 0;
     if (epoch != env.reset_epoch || !pins.rst_n) return;
     if (item.request != null && item.words == 14) begin
       env.model.predict(item.request, item.w);
@@ -1673,11 +2135,6 @@
     started = 1;
     env.start_chip();
     env.run_test(env.test_name);
-    env.wait_idle();
-    env.check_free_idle();
-    env.check_counters();
-    env.model.settle();
-    if (env.model.outstanding() != 0) env.model.report_missing();
     env.finish_run();
   end
 
