`timescale 1ns/1ps

interface sungari_pins;
  logic ing_clk = 0;
  logic core_clk = 0;
  wire ing_ready;
  wire rst_n;
  logic reset_request = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  real core_period = 8.5734;
  longint core_cycles = 0;
  longint egr_cycles = 0;

  always @(posedge core_clk) core_cycles++;
endinterface

import sungari_ref_pkg::*;

class bench_env;
    virtual sungari_pins pins;
    sungari_model model;
    string test_name = "workload";
    bit [31:0] seed = 1;
    bit [31:0] prng_state = 32'h1234_5678;
    bit armed = 0;
    int reset_epoch = 0;
    longint release_cycle = 0;
    bit waiting_table = 0;
    ingress_cell ing_queue[$];
    bit ing_busy = 0;
    bit ing_late = 0;
    int ing_gap_max = 0;
    longint cells_driven = 0;
    int egr_mode = 0;
    bit runt_allowed = 0;
    int monitor_count = 0;
    bit ready_dropped = 0;
    realtime deadline = 3_000_000;
    int latency_min = 99;
    int latency_max = -1;
    int bank_latency_min[8] = '{default: 99};
    int bank_latency_max[8] = '{default: -1};
    int mgmt_sequence = 0;
    mgmt_cell batch;
    bit walk_pending = 0;
    int runts = 0;

    function new(virtual sungari_pins pins);
      this.pins = pins;
      model = new();
    endfunction

    function bit [31:0] random_word();
      prng_state ^= prng_state << 13;
      prng_state ^= prng_state >> 17;
      prng_state ^= prng_state << 5;
      return prng_state;
    endfunction

    function int random_below(int limit);
      return int'(random_word() % 32'(limit));
    endfunction

    // random argument bits above a command's field, which the chip ignores
    function bit [21:0] above(int width);
      return 22'(random_word() << width);
    endfunction

    task pulse_reset(real low_ns);
      pins.reset_request = 1;
      while (pins.rst_n !== 1'b0) @(posedge pins.ing_clk);
      reset_epoch++;
      model.chip_reset();
      #(low_ns);
      release_cycle = pins.core_cycles;
      waiting_table = 1;
      pins.reset_request = 0;
      while (pins.rst_n !== 1'b1) @(posedge pins.ing_clk);
    endtask

    task finish_run();
      if (errors > 0) begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    // shift mode, where the fabric registers and so egr_clk run on core_clk, at the scan rate
    task check_shift_clock();
      real period;
      longint core_start;
      longint egr_start;
      longint core_count;
      longint egr_count;
      armed = 0;
      period = pins.core_period;
      pins.core_period = 40.0;
      wait_ing(4);
      pins.test_mode = 1;
      pins.scan_en = 1;
      wait_ing(10);
      core_start = pins.core_cycles;
      egr_start = pins.egr_cycles;
      wait_ing(200);
      core_count = pins.core_cycles - core_start;
      egr_count = pins.egr_cycles - egr_start;
      if (egr_count < core_count - 1 || egr_count > core_count + 1)
        fail($sformatf("egr_clk rose %0d times in shift mode against %0d core_clk cycles", egr_count, core_count));
      pins.scan_en = 0;
      pins.test_mode = 0;
      pins.core_period = period;
      wait_ing(4);

      // the scan shift leaves every register unknown, so the monitors wait for the reset
      pins.reset_request = 1;
      while (pins.rst_n !== 1'b0) @(posedge pins.ing_clk);
      armed = 1;
      pulse_reset(40);
      while (pins.ing_ready !== 1'b1) @(posedge pins.ing_clk);
      wait_cycles(4);
    endtask

    // cells

    function ingress_cell data_cell(int conn, bit [2:0] pti = 3'b000, bit clp = 0);
      ingress_cell item;
      item = new();
      item.w[0] = (random_word() & 32'hFFFF_FE00) | 32'(conn);
      item.w[1] = (random_word() & 32'hFFFF_FFF0) | 32'({pti, clp});
      item.w[2] = model.unique_tag();
      for (int i = 3; i < 14; i++) item.w[i] = random_word();
      for (int i = 0; i < 15; i++) item.gap[i] = ing_gap_max > 0 ? random_below(ing_gap_max + 1) : 0;
      return item;
    endfunction

    task push(ingress_cell item);
      ing_queue.push_back(item);
    endtask

    task send_user(int conn, bit eof = 0, int fate = FATE_AUTO);
      ingress_cell item;
      item = data_cell(conn, {1'b0, 1'(random_below(2)), eof}, 1'(random_below(2)));
      item.fate = fate;
      push(item);
    endtask

    task send_frame(int conn, int cells, int fate = FATE_AUTO);
      for (int i = 0; i < cells; i++) begin
        if (i < cells - 1 && random_below(8) == 0) begin
          ingress_cell item;
          item = data_cell(conn, {1'b1, 2'(random_below(4))}, 1'(random_below(2)));
          item.fate = fate;
          push(item);
        end else begin
          send_user(conn, i == cells - 1, fate);
        end
      end
    endtask

    task drain_ingress(realtime limit = 2_000_000);
      realtime start;
      start = $realtime;
      while (ing_queue.size() > 0 || ing_busy) begin
        @(posedge pins.ing_clk);
        if ($realtime - start > limit) begin
          fail("ingress queue did not drain");
          finish_run();
        end
      end
    endtask

    task wait_idle(realtime limit = 1_000_000);
      realtime start;
      longint seen;
      drain_ingress();
      start = $realtime;
      forever begin
        while (model.outstanding() > 0) begin
          wait_ing(10);
          if ($realtime - start > limit) begin
            fail($sformatf("%0d expected egress cells still missing", model.outstanding()));
            model.report_missing();
            finish_run();
          end
        end
        seen = model.cells_seen;
        wait_ing(150);
        if (model.outstanding() == 0 && seen == model.cells_seen && monitor_count == 0) break;
      end
    endtask

    task wait_ing(int cycles);
      repeat (cycles) @(posedge pins.ing_clk);
    endtask

    // core cycles, counted on the fabric clock
    task wait_cycles(int cycles);
      longint target;
      target = pins.core_cycles + cycles;
      while (pins.core_cycles < target) @(posedge pins.ing_clk);
    endtask

    // management


    function mgmt_cell new_mgmt();
      mgmt_cell m;
      m = new();
      return m;
    endfunction

    task mgmt_send(mgmt_cell m);
      ingress_cell item;
      bit [31:0] words[12];
      while (m.count < 4) m.add(OP_NOP, 22'(random_word()), random_word(), random_word());
      mgmt_sequence++;
      m.header = (random_word() & 32'hFFF0_000F) | {12'b0, 16'(mgmt_sequence), 4'b0};
      item = new();
      item.request = m;
      item.w[0] = (random_word() & 32'hFFFF_FE00) | 32'(MGMT_CONN);
      item.w[1] = m.header;
      m.payload(words);
      for (int i = 0; i < 12; i++) item.w[i + 2] = words[i];
      for (int i = 0; i < 15; i++) item.gap[i] = ing_gap_max > 0 ? random_below(ing_gap_max + 1) : 0;
      push(item);
    endtask

    task mgmt_wait(mgmt_cell m, realtime limit = 200_000);
      realtime start;
      start = $realtime;
      while (!m.done) begin
        wait_ing(5);
        if ($realtime - start > limit) begin
          fail($sformatf("no reply to management cell %08h", m.header));
          finish_run();
        end
      end
    endtask

    task mgmt(mgmt_cell m);
      mgmt_send(m);
      mgmt_wait(m);
    endtask

    task mgmt_quiet(mgmt_cell m);
      wait_idle();
      m.quiet = 1;
      mgmt(m);
    endtask

    // queued commands, four to a cell, sent without waiting

    task batch_add(int op, bit [21:0] argument, bit [31:0] data_high, bit [31:0] data_low);
      if (batch == null) batch = new_mgmt();
      batch.add(op, argument, data_high, data_low);
      if (batch.count == 4) begin
        mgmt_send(batch);
        batch = null;
      end
    endtask

    task batch_flush();
      mgmt_cell last;
      if (batch != null) begin
        mgmt_send(batch);
        batch = null;
      end
      last = new_mgmt();
      mgmt(last);
    endtask

    task write_conn(int conn, bit [31:0] value);
      batch_add(OP_CONN_WRITE, 22'(conn) | above(9), random_word(), value);
    endtask

    function bit [31:0] leaf_value(int number);
      return leaf_word(number % 16, 12'h100 + 12'((number * 5) % 3800), 16'(number * 37 + 16'h5A00));
    endfunction

    task write_leaves(int first, int count);
      for (int i = 0; i < count; i++) begin
        int number;
        number = (first + i) % 1024;
        batch_add(OP_LEAF_WRITE, 22'(number) | above(10), random_word(), leaf_value(number));
      end
    endtask

    task write_queue(int queue, bit [31:0] header);
      batch_add(OP_MQ_WRITE, 22'(queue) | above(7), random_word(), header);
    endtask

    function bit [31:0] queue_header(int queue);
      return leaf_word(15 - queue % 16, 12'hF00 - 12'(queue * 3), 16'hC000 + 16'(queue));
    endfunction

    task write_ctrl(bit [31:0] value);
      batch_add(OP_CTRL_WRITE, above(0), random_word(), value);
    endtask

    // every counter, checked against the model when it is exact
    task check_counters();
      for (int group = 0; group < 4; group++) begin
        mgmt_cell m;
        m = new_mgmt();
        for (int k = 0; k < 4; k++) m.add(OP_CNT_READ, 22'(group * 4 + k) | above(4), random_word(), random_word());
        mgmt_quiet(m);
      end
    endtask

    // take the counters as they stand after a step whose counts the model cannot know
    task resync_counters();
      for (int group = 0; group < 3; group++) begin
        mgmt_cell m;
        m = new_mgmt();
        for (int k = 0; k < 4; k++) m.add(OP_CNT_READ, 22'(group * 4 + k), random_word(), random_word());
        for (int k = 0; k < 4; k++) m.loose[k] = 1;
        mgmt_quiet(m);
        // the reply that carried the count has been counted as sent since
        for (int k = 0; k < 4; k++) model.set_counter(group * 4 + k, m.reply_low(k) + 32'(group * 4 + k == CNT_CELLS_SENT));
      end
    endtask

    task check_free_idle();
      mgmt_cell m;
      m = new_mgmt();
      m.add(OP_FREE_READ, above(0), random_word(), random_word());
      mgmt_quiet(m);
    endtask

    function int free_of(mgmt_cell m, int k);
      return int'(m.reply_low(k));
    endfunction

    // start-up

    task start_chip();
      pins.reset_request = 1;
      #100;
      armed = 1;
      pulse_reset(40);
      egr_mode = 2;
      while (pins.ing_ready !== 1'b1) @(posedge pins.ing_clk);
      wait_cycles(4);
    endtask

    // runs



    function void note_latency(mgmt_cell m);
      for (int k = 0; k < 4; k++) begin
        if (m.cmd[k][31:28] == 4'(OP_BUF_READ)) begin
          int latency;
          int bank;
          latency = int'(m.reply_cmd(k)[25:22]);
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          bank = int'(m.cmd[k][11:9]);
          if (latency < bank_latency_min[bank]) bank_latency_min[bank] = latency;
          if (latency > bank_latency_max[bank]) bank_latency_max[bank] = latency;
        end
      end
    endfunction

    task setup_replicate(int conn, int base, int count);
      write_conn(conn, config_word(TYPE_REPLICATE, base, count, 0));
    endtask

    task setup_merge(int conn, int queue);
      write_conn(conn, config_word(TYPE_MERGE, random_below(1024), random_below(2048), queue));
    endtask

    task send_mix(int cells, int rep_first, int rep_count, int merge_first, int merge_count, int drop_conn);
      int left[512];
      for (int i = 0; i < 512; i++) left[i] = 0;
      for (int i = 0; i < cells; i++) begin
        int pick;
        pick = random_below(100);
        if (pick < 5 && drop_conn >= 0) begin
          send_user(drop_conn, random_below(2));
        end else if (pick < 52) begin
          send_user(rep_first + random_below(rep_count), random_below(2));
        end else begin
          int conn;
          conn = merge_first + random_below(merge_count);
          if (left[conn] == 0) left[conn] = 1 + random_below(6);
          left[conn]--;
          if (left[conn] > 0 && random_below(10) == 0) begin
            ingress_cell item;
            item = data_cell(conn, 3'b100 | 3'(random_below(4)), 0);
            push(item);
          end else begin
            send_user(conn, left[conn] == 0);
          end
        end
      end
      for (int conn = merge_first; conn < merge_first + merge_count; conn++)
        if (left[conn] > 0) send_user(conn, 1);
    endtask

    task test_workload();
      longint start_cycle;
      longint start_accepted;
      longint start_egress;
      longint cycles;
      longint accepted;
      longint egress;
      write_leaves(0, 64);
      for (int c = 1; c <= 16; c++) setup_replicate(c, c * 3, 1);
      for (int q = 0; q < 16; q++) write_queue(q, queue_header(q));
      for (int c = 32; c < 48; c++) setup_merge(c, c - 32);
      write_conn(100, 0);
      setup_replicate(101, 5, 0);
      batch_flush();
      wait_idle();

      send_mix(1400, 1, 16, 32, 16, 100);
      while (cells_driven < 300) @(posedge pins.ing_clk);
      start_cycle = pins.core_cycles;
      start_accepted = model.counter[CNT_CELLS_ACCEPTED];
      start_egress = model.copies_seen + model.merged_seen;
      while (cells_driven < 1300) @(posedge pins.ing_clk);
      cycles = pins.core_cycles - start_cycle;
      accepted = model.counter[CNT_CELLS_ACCEPTED] - start_accepted;
      egress = model.copies_seen + model.merged_seen - start_egress;
      if (accepted == 0 || egress == 0) fail("no traffic in the sustained window");
      else begin
        $display("FIGURE cell_cycles %0.2f", real'(cycles) / real'(accepted));
        $display("FIGURE copy_cycles %0.2f", real'(cycles) / real'(egress));
      end
      wait_idle();
      check_counters();
    endtask

    task test_latency();
      int stops[] = '{1, 2, 3, 5, 6, 7, 9, 10, 11, 13, 101, 102, 103};
      write_leaves(200, 4);
      setup_replicate(5, 200, 1);
      setup_replicate(6, 201, 3);
      write_queue(9, queue_header(9));
      setup_merge(7, 9);
      batch_flush();

      // every bank, after the management unit has idled a varied number of cycles
      foreach (stops[i]) begin
        for (int half = 0; half < 2; half++) begin
          mgmt_cell m;
          wait_idle();
          wait_cycles(stops[i]);
          m = new_mgmt();
          for (int k = 0; k < 4; k++) m.add(OP_BUF_READ, 22'((1 << 12) | ((half * 4 + k) << 9) | random_below(512)), random_word(), random_word());
          m.quiet = 1;
          mgmt(m);
          note_latency(m);
        end
      end

      // slots other than its own, data unknown
      for (int i = 0; i < 4; i++) begin
        mgmt_cell m;
        m = new_mgmt();
        for (int k = 0; k < 4; k++) m.add(OP_BUF_READ, 22'(((i * 4 + k) % 8 << 9) | random_below(512)), random_word(), random_word());
        mgmt(m);
        note_latency(m);
      end

      // every unit idle for a while, then one cell
      for (int stop = 100; stop < 104; stop++) begin
        wait_idle();
        wait_cycles(stop);
        send_user(5 + stop % 2, random_below(2));
        wait_idle();
        wait_cycles(stop);
        send_frame(7, 1 + stop % 3);
        wait_idle();
        wait_cycles(stop);
        begin
          mgmt_cell m;
          m = new_mgmt();
          m.add(OP_BUF_READ, 22'((1 << 12) | ((stop % 8) << 9)), 0, 0);
          m.add(OP_BUF_READ, 22'((1 << 12) | (((stop + 3) % 8) << 9)), 0, 0);
          m.add(OP_FREE_READ, 0, 0, 0);
          m.quiet = 1;
          mgmt(m);
          note_latency(m);
        end
      end
      $display("FIGURE read_latency_min %0d", latency_min);
      $display("FIGURE read_latency_max %0d", latency_max);
      for (int bank = 0; bank < 8; bank++)
        if (bank_latency_max[bank] < 0)
          $display("bank %0d read latency none", bank);
        else if (bank_latency_min[bank] == bank_latency_max[bank])
          $display("bank %0d read latency %0d", bank, bank_latency_max[bank]);
        else
          $display("bank %0d read latency %0d to %0d", bank, bank_latency_min[bank], bank_latency_max[bank]);
    endtask

    task test_commands();
      mgmt_cell m;

      // control register
      m = new_mgmt();
      m.add(OP_CTRL_READ, 0, random_word(), random_word());
      m.add(OP_CTRL_WRITE, 0, random_word(), (32'd5 << 25) | (32'd7 << 21) | (32'd900 << 10) | 32'd40);
      m.add(OP_CTRL_READ, 0, random_word(), random_word());
      m.add(OP_NOP, 22'h3FFFFF, random_word(), random_word());
      mgmt_quiet(m);

      // leaves
      for (int i = 0; i < 3; i++) begin
        m = new_mgmt();
        m.add(OP_LEAF_WRITE, 22'(i * 511), random_word(), random_word());
        m.add(OP_LEAF_READ, 22'(i * 511), random_word(), random_word());
        m.add(OP_LEAF_WRITE, 22'(1023 - i), random_word(), random_word());
        m.add(OP_LEAF_READ, 22'(1023 - i), random_word(), random_word());
        mgmt_quiet(m);
      end
      write_leaves(0, 32);
      batch_flush();

      // connection entries of every type
      m = new_mgmt();
      m.add(OP_CONN_WRITE, 22'(20), random_word(), config_word(TYPE_REPLICATE, 3, 2, 0));
      m.add(OP_CONN_WRITE, 22'(21), random_word(), config_word(TYPE_MERGE, 1023, 2047, 12));
      m.add(OP_CONN_WRITE, 22'(22), random_word(), config_word(3, 10, 1, 3));
      m.add(OP_CONN_WRITE, 22'(23), random_word(), config_word(TYPE_MERGE, 0, 0, MQ_COUNT + random_below(128 - MQ_COUNT)));
      mgmt_quiet(m);
      m = new_mgmt();
      m.add(OP_CONN_WRITE, 22'(24), random_word(), config_word(TYPE_REPLICATE, 7, 0, 0));
      m.add(OP_CONN_READ, 22'(20), random_word(), random_word());
      m.add(OP_CONN_READ, 22'(21), random_word(), random_word());
      m.add(OP_CONN_READ, 22'(300), random_word(), random_word());
      mgmt_quiet(m);

      // the management entry serves no purpose
      m = new_mgmt();
      m.add(OP_CONN_WRITE, 22'(MGMT_CONN), random_word(), config_word(TYPE_REPLICATE, 0, 0, 0));
      m.add(OP_CONN_READ, 22'(MGMT_CONN), random_word(), random_word());
      mgmt_quiet(m);
      m = new_mgmt();
      m.add(OP_CONN_WRITE, 22'(MGMT_CONN), random_word(), config_word(TYPE_MERGE, 0, 0, 5));
      mgmt_quiet(m);

      // merge queues, in and out of range
      m = new_mgmt();
      m.add(OP_MQ_READ, 22'(12), random_word(), random_word());
      m.add(OP_MQ_WRITE, 22'(12), random_word(), queue_header(12));
      m.add(OP_MQ_READ, 22'(12), random_word(), random_word());
      m.add(OP_MQ_READ, 22'(MQ_COUNT - 1), random_word(), random_word());
      mgmt_quiet(m);
      m = new_mgmt();
      m.add(OP_MQ_WRITE, 22'(MQ_COUNT), random_word(), random_word());
      m.add(OP_MQ_READ, 22'(MQ_COUNT + random_below(128 - MQ_COUNT)), random_word(), random_word());
      m.add(OP_MQ_WRITE, 22'(127), random_word(), random_word());
      m.add(OP_MQ_WRITE, 22'(MQ_COUNT - 1), random_word(), queue_header(MQ_COUNT - 1));
      mgmt_quiet(m);

      // unknown opcodes
      m = new_mgmt();
      m.add(13, 22'(random_word()), random_word(), random_word());
      m.add(14, 22'(random_word()), random_word(), random_word());
      m.add(15, 22'(random_word()), random_word(), random_word());
      m.add(OP_FREE_READ, 0, random_word(), random_word());
      mgmt_quiet(m);

      // argument bits above every field
      m = new_mgmt();
      m.add(OP_CONN_READ, 22'(21) | above(9), random_word(), random_word());
      m.add(OP_LEAF_READ, 22'(1023) | above(10), random_word(), random_word());
      m.add(OP_MQ_READ, 22'(0) | above(7), random_word(), random_word());
      m.add(OP_CNT_READ, 22'(CNT_MGMT_CELLS) | above(4), random_word(), random_word());
      mgmt_quiet(m);
      m = new_mgmt();
      m.add(OP_MQ_WRITE, 22'(12) | above(7), random_word(), queue_header(13));
      m.add(OP_MQ_READ, 22'(12) | above(7), random_word(), random_word());
      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
      m.add(OP_NOP, above(0), random_word(), random_word());
      mgmt_quiet(m);

      // buffer words of its own slot
      for (int half = 0; half < 2; half++) begin
        m = new_mgmt();
        for (int k = 0; k < 4; k++) m.add(OP_BUF_READ, 22'((1 << 12) | ((half * 4 + k) << 9)) | above(13), random_word(), random_word());
        mgmt_quiet(m);
      end

      // traffic that every kind of entry drops, and the counts
      for (int i = 0; i < 5; i++) send_user(22, random_below(2));
      for (int i = 0; i < 4; i++) send_user(23, 1);
      for (int i = 0; i < 6; i++) send_user(24, random_below(2));
      for (int i = 0; i < 3; i++) send_user(400 + i, random_below(2));
      for (int i = 0; i < 4; i++) send_user(20, random_below(2));
      send_frame(21, 3);
      wait_idle();
      check_counters();
      check_free_idle();

      // fabric reset at idle
      m = new_mgmt();
      m.add(OP_CNT_READ, 22'(CNT_EGRESS_LOST), random_word(), random_word());
      m.add(OP_FABRIC_RESET, 22'(random_word()), random_word(), random_word());
      m.add(OP_CNT_READ, 22'(CNT_EGRESS_LOST), random_word(), random_word());
      m.add(OP_CTRL_READ, 0, random_word(), random_word());
      runt_allowed = 1;
      mgmt_quiet(m);
      runt_allowed = 0;

      // the walk sets discarding on every merge connection, so the first frame on 21 is dropped and the
      // next one leaves
      walk_pending = 1;
      for (int i = 0; i < 4; i++) send_user(20, random_below(2));
      send_frame(21, 2);
      send_frame(21, 2);
      wait_idle();

      // reply port back to 0, then the counters once more
      m = new_mgmt();
      m.add(OP_CTRL_WRITE, 0, random_word(), CTRL_RESET);
      m.add(OP_CTRL_READ, 0, random_word(), random_word());
      mgmt_quiet(m);
      check_counters();
    endtask

    function int small_conn();
      int pick;
      pick = random_below(8);
      return pick == 0 ? 2 : pick + 3;
    endfunction

    task test_replicate();
      ingress_cell wide;
      int wide_id;
      write_leaves(0, 1024);
      setup_replicate(1, 0, 1024);
      setup_replicate(2, 1000, 50);
      setup_replicate(3, 300, 1500);
      setup_replicate(4, 17, 3);
      setup_replicate(5, 17, 3);
      setup_replicate(6, 1023, 1);
      for (int c = 7; c < 11; c++) setup_replicate(c, 500 + c * 9, 1 + c % 3);
      write_queue(3, leaf_word(9, 12'h1A5, 16'h0101));
      write_queue(4, leaf_word(2, 12'hFFF, 16'hFFFF));
      setup_merge(40, 3);
      setup_merge(41, 4);
      batch_flush();
      wait_idle();

      // small connections, leaves shared and wrapping
      for (int i = 0; i < 40; i++) send_user(small_conn(), random_below(2));
      wait_idle();

      // a cell with 1,024 leaves and two more right behind it on an empty wait list, then other
      // traffic that must not wait for it
      wide = data_cell(1);
      push(wide);
      send_user(4, 0);
      send_user(6, 1);
      drain_ingress();
      ready_dropped = 0;
      for (int i = 0; i < 60; i++) send_user(4 + random_below(7), random_below(2));
      send_frame(40, 4);
      send_frame(41, 2);
      send_frame(40, 3);
      drain_ingress();
      if (ready_dropped) fail("ing_ready fell while a cell with 1,024 leaves was being copied");
      wide_id = model.tag_ref[wide.w[2]];
      while (model.mq_expect[3].size() > 0 || model.mq_expect[4].size() > 0) wait_ing(20);
      if (model.copies[wide_id].next >= 1024) fail("merged frames waited for every copy of a cell with 1,024 leaves");
      wait_idle();

      // leaf count above 1,024, with back-pressure
      egr_mode = 1;
      send_user(3, 1);
      for (int i = 0; i < 20; i++) send_user(small_conn(), random_below(2));
      wait_idle(2_000_000);
      egr_mode = 2;
      for (int i = 0; i < 30; i++) send_user(small_conn(), random_below(2));
      wait_idle();
    endtask

    task test_merge();
      mgmt_cell stalled[$];
      for (int q = 0; q < 10; q++) write_queue(q, queue_header(q));
      for (int c = 60; c < 68; c++) setup_merge(c, (c - 60) % 4);
      setup_merge(68, 5);
      setup_merge(69, 6);
      setup_merge(70, 7);
      setup_merge(71, 8);
      write_leaves(900, 2);
      batch_flush();
      wait_idle();

      // interleaved frames, two connections on each queue
      send_mix(400, 0, 0, 60, 8, -1);
      wait_idle();

      // a queue held mid-frame, management cells waiting on it, and the ingress FIFO backed up
      egr_mode = 3;
      wait_cycles(20);
      send_frame(60, 3);
      drain_ingress();
      wait_ing(300);
      for (int i = 0; i < 7; i++) begin
        mgmt_cell m;
        m = new_mgmt();
        m.add(OP_MQ_WRITE, 22'(0), random_word(), queue_header(0));
        m.add(OP_MQ_READ, 22'(1), random_word(), random_word());
        mgmt_send(m);
        stalled.push_back(m);
      end
      ing_late = 1;
      for (int round = 0; round < 3; round++) begin
        send_frame(61, 4);
        send_frame(61, 2);
        for (int i = 0; i < 5; i++) begin
          send_user(62, i == 4);
          send_user(63, i == 4);
        end
        send_frame(62, 1);
      end
      wait_ing(600);
      if (pins.ing_ready) $display("note: ing_ready still high with the management queue stalled");
      egr_mode = 2;
      foreach (stalled[i]) mgmt_wait(stalled[i]);
      wait_idle();
      ing_late = 0;

      // management writes between the cells of a 40-cell frame
      begin
        mgmt_cell m;
        for (int part = 0; part < 4; part++) begin
          for (int i = 0; i < 10; i++) send_user(64, part == 3 && i == 9);
          if (part < 3) begin
            wait_idle();
            m = new_mgmt();
            m.add(OP_CONN_READ, 22'(64), random_word(), random_word());
            if (part == 0) m.add(OP_CONN_WRITE, 22'(64), random_word(), config_word(TYPE_MERGE, 77, 5, 0));
            if (part == 1) m.add(OP_MQ_WRITE, 22'(0), random_word(), queue_header(40));
            if (part == 2) m.add(OP_CTRL_WRITE, 0, random_word(), CTRL_RESET);
            m.add(OP_CONN_READ, 22'(64), random_word(), random_word());
            m.quiet = 1;
            mgmt(m);
          end
        end
        wait_idle();

        // queue header rewritten while a 20-cell frame is half sent
        egr_mode = 3;
        wait_cycles(20);
        send_frame(68, 20);
        drain_ingress();
        wait_ing(300);
        m = new_mgmt();
        m.add(OP_MQ_WRITE, 22'(5), random_word(), queue_header(45));
        mgmt_send(m);
        wait_ing(300);
        egr_mode = 2;
        mgmt_wait(m);
        send_frame(68, 3);
        wait_idle();

        // type changed mid-frame: no drops for the old frame
        send_frame(69, 5);
        send_user(69, 0);
        wait_idle();
        m = new_mgmt();
        m.add(OP_CONN_WRITE, 22'(69), random_word(), config_word(TYPE_REPLICATE, 900, 2, 0));
        m.add(OP_CONN_READ, 22'(69), random_word(), random_word());
        m.quiet = 1;
        mgmt(m);
        send_user(69, 0);
        send_user(69, 1);
        wait_idle();

        // queue changed mid-frame: the frame is dropped up to its end
        for (int i = 0; i < 5; i++) send_user(70, 0);
        wait_idle();
        m = new_mgmt();
        m.add(OP_CONN_WRITE, 22'(70), random_word(), config_word(TYPE_MERGE, 0, 0, 8));
        m.add(OP_CONN_READ, 22'(70), random_word(), random_word());
        m.quiet = 1;
        mgmt(m);
        send_user(70, 0);
        send_user(70, 1);
        send_frame(70, 4);
        wait_idle();

        // disabled mid-frame
        for (int i = 0; i < 5; i++) send_user(71, 0);
        wait_idle();
        m = new_mgmt();
        m.add(OP_CONN_WRITE, 22'(71), random_word(), 0);
        m.add(OP_CONN_READ, 22'(71), random_word(), random_word());
        m.quiet = 1;
        mgmt(m);
        send_user(71, 1);
        wait_idle();
      end
      check_counters();
    endtask

    task test_backpressure();
      write_leaves(0, 56);
      for (int c = 1; c < 9; c++) setup_replicate(c, c, 1 + c % 2);
      setup_replicate(9, 16, 40);
      for (int q = 0; q < 4; q++) write_queue(q, queue_header(q));
      for (int c = 30; c < 34; c++) setup_merge(c, c - 30);
      setup_merge(34, 0);
      setup_merge(35, 1);
      setup_merge(36, 2);
      batch_flush();
      wait_idle();

      // ready low from idle, then traffic
      egr_mode = 3;
      wait_cycles(50);
      begin
        longint seen;
        mgmt_cell m;
        seen = model.cells_seen;
        send_mix(30, 1, 8, 30, 4, -1);
        m = new_mgmt();
        m.add(OP_CTRL_READ, 0, 0, 0);
        mgmt_send(m);
        drain_ingress();
        wait_ing(2000);
        if (model.cells_seen != seen) fail("cells left while egr_ready was low");
        egr_mode = 2;
        mgmt_wait(m);
        wait_idle();
      end

      // frames over a frame limit of one cell, discarded while the egress is held
      // the held egress keeps the discard list from draining, so every later discard is linked behind its tail,
      // and ingress must not wait for those link writes
      write_ctrl(CTRL_RESET | (32'd1 << 10));
      batch_flush();
      egr_mode = 3;
      wait_cycles(50);
      send_user(9, 1);
      drain_ingress();
      wait_ing(300);
      ready_dropped = 0;
      for (int i = 0; i < 12; i++) begin
        send_user(36, 0);
        send_user(36, 1);
      end
      while ((ing_queue.size() > 0 || ing_busy) && !ready_dropped) @(posedge pins.ing_clk);
      wait_ing(200);
      if (ready_dropped) fail("ing_ready fell while frames were discarded behind a held egress");
      egr_mode = 2;
      wait_idle();
      write_ctrl(CTRL_RESET);
      batch_flush();

      // copies and merged cells alternate after a hold, also while frames cut by a framing error are
      // drained from the same queues
      egr_mode = 3;
      wait_cycles(50);
      send_user(9, 1);
      drain_ingress();
      wait_ing(100);
      for (int i = 0; i < 8; i++) send_frame(30 + i % 2, 2);
      drain_ingress();
      wait_ing(500);
      model.start_turns(40, 16);
      egr_mode = 2;
      for (int round = 0; round < 3; round++) begin
        ingress_cell item;
        send_user(34, 0);
        send_user(34, 0);
        item = data_cell(34, 3'b000);
        item.words = 5;
        push(item);
        send_user(34, 1);
        send_user(35, 0);
        item = data_cell(35, 3'b000);
        item.words = 5;
        push(item);
        send_user(35, 1);
      end
      wait_idle();
      model.end_turns();

      // both ready protocols at their limits, ingress words with gaps
      egr_mode = 1;
      ing_late = 1;
      ing_gap_max = 2;
      send_mix(250, 1, 8, 30, 4, -1);
      wait_idle();
      ing_gap_max = 0;
      send_mix(150, 1, 8, 30, 4, -1);
      wait_idle();
      egr_mode = 2;
      ing_late = 0;

      // framing errors
      begin
        ingress_cell item;
        item = data_cell(3);
        item.words = 5;
        push(item);
        send_user(4, 1);
        item = data_cell(5);
        item.words = 1;
        push(item);
        send_user(4, 0);
        item = data_cell(6);
        item.orphans = 3;
        push(item);
        send_user(31, 0);
        send_user(31, 0);
        item = data_cell(31, 3'b000);
        item.words = 9;
        push(item);
        send_user(31, 0);
        send_user(31, 1);
        send_frame(31, 3);

        // first cell of a frame cut after its header, and before it
        item = data_cell(32, 3'b000);
        item.words = 6;
        push(item);
        send_user(32, 0);
        send_user(32, 1);
        send_frame(32, 3);
        item = data_cell(33);
        item.words = 1;
        push(item);
        send_user(33, 0);
        send_user(33, 1);
        send_frame(33, 2);
        begin
          mgmt_cell m;
          m = new_mgmt();
          m.add(OP_CTRL_READ, 0, 0, 0);
          mgmt_send(m);
          ing_queue[$].words = 7;
          m.optional = 1;
        end
        send_user(7, 1);
        item = data_cell(8);
        item.words = 13;
        push(item);
        send_user(30, 1);
        wait_idle();
      end
      check_counters();
    endtask

    task test_exhaust();
      mgmt_cell m;
      write_leaves(40, 1);
      setup_replicate(75, 40, 1);
      for (int q = 10; q < 13; q++) write_queue(q, queue_header(q));
      setup_merge(70, 10);
      setup_merge(71, 10);
      setup_merge(72, 10);
      setup_merge(73, 11);
      setup_merge(74, 12);
      batch_flush();
      wait_idle();

      // three interleaved 192-cell frames on one queue
      for (int i = 0; i < 170; i++)
        for (int c = 70; c < 73; c++) send_user(c, 0, c == 70 ? FATE_AUTO : FATE_MAYBE);
      wait_idle();
      m = new_mgmt();
      m.add(OP_FREE_READ, 0, 0, 0);
      m.add(OP_CNT_READ, 22'(CNT_DROP_NO_SLOT), 0, 0);
      m.loose[0] = 1;
      mgmt_quiet(m);
      if (free_of(m, 0) != 1) fail($sformatf("free slots with 510 cells held and a management cell: %0d, expected 1", free_of(m, 0)));
      send_user(75, 1, FATE_NO_SLOT);
      send_user(74, 0, FATE_NO_SLOT);
      wait_idle();
      for (int i = 170; i < 192; i++)
        for (int c = 70; c < 73; c++) send_user(c, i == 191, c == 70 ? (i == 170 ? FATE_NO_SLOT : FATE_AUTO) : FATE_MAYBE);
      m = new_mgmt();
      m.add(OP_FREE_READ, 0, 0, 0);
      m.add(OP_CNT_READ, 22'(CNT_DROP_NO_SLOT), 0, 0);
      mgmt(m);
      wait_idle();
      model.uncertain_counters(16'hFFFF);
      check_free_idle();
      resync_counters();

      // the rest of the frame whose first cell found no slot
      send_user(74, 0);
      send_user(74, 1);
      wait_idle();

      // a 1,366-cell frame, and a frame that meets the early-discard threshold
      for (int i = 0; i < 505; i++) send_user(73, 0);
      wait_idle();
      m = new_mgmt();
      m.add(OP_FREE_READ, 0, 0, 0);
      m.add(OP_CONN_READ, 22'(73), 0, 0);
      m.loose[0] = 1;
      mgmt_quiet(m);
      if (free_of(m, 0) != 6) fail($sformatf("free slots with 505 cells held and a management cell: %0d, expected 6", free_of(m, 0)));
      send_user(74, 0, FATE_EARLY_DISCARD);
      send_user(74, 0);
      send_user(74, 1);
      for (int i = 505; i < 1366; i++) send_user(73, i == 1365, i == 510 ? FATE_NO_SLOT : FATE_AUTO);
      m = new_mgmt();
      m.add(OP_CNT_READ, 22'(CNT_DROP_DISCARD), 0, 0);
      mgmt(m);
      wait_idle();
      check_counters();
      check_free_idle();

      // whole frames on the same connections afterwards
      for (int c = 70; c < 75; c++) send_frame(c, 5);
      wait_idle();

      // frame limit
      m = new_mgmt();
      m.add(OP_CTRL_WRITE, 0, 0, (32'd100 << 10) | 32'd32 | (32'd8 << 25));
      mgmt_quiet(m);
      send_frame(70, 150);
      send_frame(71, 100);
      send_frame(72, 101);
      wait_idle();
      m = new_mgmt();
      m.add(OP_CTRL_WRITE, 0, 0, CTRL_RESET);
      mgmt_quiet(m);
      send_frame(72, 120);
      wait_idle();
      check_counters();
    endtask

    task test_reset();
      mgmt_cell m;
      check_shift_clock();
      write_leaves(600, 4);
      setup_replicate(84, 600, 2);
      setup_replicate(85, 600, 0);
      for (int q = 20; q < 24; q++) write_queue(q, queue_header(q));
      for (int c = 80; c < 84; c++) setup_merge(c, c - 60);
      batch_flush();
      wait_idle();

      // counts that the first reset must clear
      for (int i = 0; i < 3; i++) send_user(85, random_below(2));
      send_user(300, 0);
      wait_idle();
      check_counters();

      for (int round = 0; round < 3; round++) begin
        // open frames on every merge connection, copies in flight
        egr_mode = 1;
        for (int c = 80; c < 84; c++) for (int i = 0; i < 3; i++) send_user(c, 0);
        for (int i = 0; i < 6; i++) send_user(84, 0);
        for (int c = 80; c < 84; c++) send_user(c, 0);
        send_user(85, 0);
        drain_ingress();
        wait_cycles(20 + round * 37);
        send_user(85, 0);
        for (int c = 80; c < 84; c++) send_user(c, 0);
        while (!ing_busy) @(posedge pins.ing_clk);
        repeat (3 + round * 4) @(posedge pins.ing_clk);
        #(1.7 + round);
        runt_allowed = 1;
        pulse_reset(80 + round * 13);
        ing_queue.delete();
        model.uncertain_counters(16'(1 << CNT_DROP_FRAMING));
        egr_mode = 2;

        // new frames in the first cycle that ing_ready allows, with the table cleared
        for (int c = 80; c < 84; c++) send_user(c, c == 81);
        m = new_mgmt();
        for (int c = 80; c < 84; c++) m.add(OP_CONN_READ, 22'(c), 0, 0);
        mgmt_send(m);
        send_user(84, 0);
        mgmt_wait(m, 500_000);
        runt_allowed = 0;
        for (int k = 0; k < 4; k++)
          if (m.reply_high(k)[30:0] != 0 || m.reply_low(k) != 0)
            fail($sformatf("connection %0d after reset: %08h %08h", 80 + k, m.reply_high(k), m.reply_low(k)));
        m = new_mgmt();
        m.add(OP_CTRL_READ, 0, 0, 0);
        m.add(OP_MQ_READ, 22'(20 + round), 0, 0);
        m.add(OP_LEAF_READ, 22'(600 + round), 0, 0);
        m.add(OP_FREE_READ, 0, 0, 0);
        mgmt_quiet(m);
        check_counters();
        resync_counters();

        // configured again, every frame whole
        for (int q = 20; q < 24; q++) write_queue(q, queue_header(q + round));
        for (int c = 80; c < 84; c++) setup_merge(c, c - 60);
        setup_replicate(84, 600, 2);
        setup_replicate(85, 600, 0);
        batch_flush();
        for (int c = 80; c < 84; c++) send_frame(c, 2 + c % 3);
        for (int i = 0; i < 4; i++) send_user(84, 1);
        wait_idle();
        check_free_idle();
      end
    endtask

    task test_fabric();
      write_leaves(700, 8);
      for (int c = 90; c < 94; c++) setup_replicate(c, 700 + (c - 90) * 2, 1);
      for (int q = 24; q < 29; q++) write_queue(q, queue_header(q));
      setup_merge(94, 24);
      setup_merge(95, 25);
      setup_merge(96, 26);
      setup_merge(3, 27);
      setup_merge(508, 28);
      setup_merge(0, 27);
      setup_merge(510, 28);
      batch_flush();
      wait_idle();

      for (int round = 0; round < 8; round++) begin
        mgmt_cell reset_cell;
        mgmt_cell first;
        int ahead;
        int low;
        int runts_before;
        bit [31:0] lost;

        // a frame left open across the reset
        for (int i = 0; i < 2; i++) send_user(96, 0);
        wait_idle();

        // several fill levels: idle, egress held full, streams with gaps
        egr_mode = round == 1 ? 3 : (round < 2 ? 2 : 1);
        ing_gap_max = round < 2 ? 0 : round % 4;
        if (round >= 1) begin
          for (int i = 0; i < 8; i++) send_user(90 + random_below(4), random_below(2));
          drain_ingress();
          if (round == 1) wait_ing(400);
        end
        runt_allowed = 1;
        runts_before = runts;
        model.make_lossy();
        model.lossy_window = 1;
        model.uncertain_counters(16'hFFFF);
        reset_cell = new_mgmt();
        reset_cell.add(OP_CNT_READ, 22'(CNT_EGRESS_LOST), 0, 0);
        reset_cell.add(OP_FABRIC_RESET, above(0), random_word(), random_word());
        mgmt_send(reset_cell);
        ahead = round < 2 ? 0 : 10 + round * 3;
        for (int i = 0; i < ahead; i++) begin
          if (random_below(3) == 0) send_frame(94 + random_below(2), 1 + random_below(4));
          else send_user(90 + random_below(4), random_below(2));
        end

        // the reset is seen as ing_ready low for many cycles
        low = 0;
        while (low < 12) begin
          @(posedge pins.ing_clk);
          low = pins.ing_ready ? 0 : low + 1;
        end
        if (round == 1) egr_mode = 2;

        // the first cell after the table walk reads the merge state back, and one-cell frames at both
        // ends of the table follow at once and are dropped
        walk_pending = 1;
        first = new_mgmt();
        first.add(OP_CONN_READ, 22'(96), 0, 0);
        first.add(OP_CONN_READ, 22'(3), 0, 0);
        first.add(OP_CONN_READ, 22'(508), 0, 0);
        first.add(OP_CONN_READ, 22'(90), 0, 0);
        for (int k = 0; k < 4; k++) first.sure[k] = 1;
        mgmt_send(first);
        send_user(0, 1);
        send_user(510, 1);
        repeat (3) ing_queue.push_front(ing_queue.pop_back());
        while (pins.ing_ready !== 1'b1) begin
          @(posedge pins.ing_clk);
          low++;
        end
        if (low < 16) fail($sformatf("ing_ready low for %0d ing_clk cycles around a fabric reset, expected at least 16", low));
        mgmt_wait(reset_cell, 500_000);
        mgmt_wait(first, 500_000);

        // a read may return the entry after a cell that follows its management cell, so the cells of
        // the connections read wait for the reply, and the open frame's tail is dropped too
        send_user(508, 1);
        send_user(3, 1);
        send_user(96, 1);
        drain_ingress();
        wait_ing(300);
        runt_allowed = 0;
        wait_idle();
        egr_mode = 2;
        ing_gap_max = 0;

        // the first frame of a connection with cells in the window may go either way, later ones are whole
        for (int i = 0; i < 6; i++) send_user(90 + random_below(4), random_below(2));
        send_frame(94, 3);
        send_frame(95, 2);
        send_frame(94, 2);
        send_frame(96, 2);
        send_frame(3, 2);
        send_frame(508, 3);
        send_frame(0, 2);
        send_frame(510, 2);
        wait_idle();
        resync_counters();
        lost = model.counter[CNT_EGRESS_LOST] - reset_cell.reply_low(0);
        model.settle(lost != 0 || runts != runts_before);
        check_free_idle();
      end
    endtask

    task test_links();
      write_leaves(0, 8);
      setup_replicate(10, 1, 1);
      setup_replicate(11, 2, 1);
      for (int q = 0; q < 5; q++) write_queue(q, queue_header(q));
      for (int c = 20; c < 24; c++) setup_merge(c, c - 20);
      setup_merge(24, 0);
      setup_merge(25, 4);
      setup_merge(26, 4);
      batch_flush();
      wait_idle();

      // two replicate cells on an empty wait list while merge frames close every cell, then frames
      // that reuse the freed slots
      for (int round = 0; round < 8; round++) begin
        for (int c = 20; c < 20 + round % 4; c++) send_user(c, 1);
        send_user(10, 0);
        send_user(10, 1);
        ing_queue[$].lead = round / 4;
        for (int c = 20; c < 24; c++) send_user(c, 1);
        for (int c = 20; c < 24; c++) send_frame(c, 3);
        wait_idle();
      end

      // queue appends against the head read of one queue, swept over 21 cycles, for merged frames
      // and for discard frames
      for (int shift = 0; shift <= 20; shift++) begin
        ingress_cell item;
        send_user(24, 0);
        send_user(25, 0);
        send_user(26, 0);
        drain_ingress();
        wait_ing(30);
        send_user(20, 1);
        send_user(24, 1);
        ing_queue[$].lead = shift;
        send_user(10, 1);
        send_user(11, 1);
        send_user(20, 1);
        send_user(20, 1);
        item = data_cell(25, 3'b000);
        item.words = 5;
        push(item);
        item = data_cell(26, 3'b000);
        item.words = 5;
        item.lead = shift;
        push(item);
        send_user(10, 1);
        send_user(20, 1);
        send_user(25, 1);
        send_user(26, 1);
        wait_idle();
      end
      check_counters();
    endtask

    task test_lookup();
      for (int q = 5; q < 9; q++) write_queue(q, queue_header(q));
      setup_merge(30, 5);
      setup_merge(31, 6);
      setup_merge(32, 7);
      batch_flush();
      wait_idle();

      // cells of one frame 0 to 4 idle words apart, so that the earlier cell completes in every phase
      for (int gap = 0; gap <= 4; gap++) begin
        for (int i = 0; i < 4; i++) begin
          for (int k = 0; k < 2 + i % 2; k++) begin
            send_user(30 + i % 2, k == 1 + i % 2);
            if (k > 0) ing_queue[$].lead = gap;
          end
        end
        wait_idle();
      end
      check_counters();

      // connection 32 moved between queues 7 and 8 while its frames arrive back to back, with the
      // management cell swept over the cell period
      model.uncertain_counters(16'hFFFF);
      for (int shift = 0; shift < 14; shift++) begin
        mgmt_cell m;
        int target;
        bit [31:0] value;
        target = 8 - shift % 2;
        value = config_word(TYPE_MERGE, random_below(1024), random_below(2048), target);
        send_frame(32, 3);
        for (int k = 0; k < 9; k++) begin
          ingress_cell item;
          if (k == 1) begin
            m = new_mgmt();
            m.add(OP_CONN_WRITE, 22'(32) | above(9), random_word(), value);
            m.deferred[0] = 1;
            mgmt_send(m);
            ing_queue[$].lead = shift;
          end
          item = data_cell(32, {2'b00, 1'(k % 3 == 2)});
          item.fate = FATE_MAYBE;
          item.alt_queue = target;
          push(item);
        end
        mgmt_wait(m);
        wait_idle();
        model.conn_write_settled(32, value);
        send_frame(32, 2);
        wait_idle();
      end
      resync_counters();
      model.settle();
      check_free_idle();
    endtask

    task test_age();
      mgmt_cell m;
      for (int q = 12; q < 16; q++) write_queue(q, queue_header(q));
      for (int c = 110; c < 114; c++) setup_merge(c, c - 98);
      write_ctrl(CTRL_RESET & ~(32'hF << 25) | (32'd1 << 25));
      batch_flush();
      wait_idle();

      // a frame left open is discarded after two visits of the walk
      for (int i = 0; i < 3; i++) send_user(110, 0);
      for (int i = 0; i < 2; i++) send_user(111, 0);
      wait_idle();
      wait_cycles(8000);
      model.aged(110);
      model.aged(111);
      m = new_mgmt();
      m.add(OP_CONN_READ, 22'(110), 0, 0);
      m.add(OP_CONN_READ, 22'(111), 0, 0);
      m.add(OP_CNT_READ, 22'(CNT_FRAMES_AGED), 0, 0);
      m.add(OP_FREE_READ, 0, 0, 0);
      mgmt_quiet(m);
      send_user(110, 0);
      send_user(110, 1);
      send_user(111, 1);
      send_frame(110, 4);
      send_frame(111, 2);
      wait_idle();

      // a slow frame that keeps receiving cells survives
      for (int i = 0; i < 6; i++) begin
        send_user(112, i == 5);
        drain_ingress();
        wait_cycles(1200);
      end
      wait_idle();

      // walk off: an open frame stays open
      m = new_mgmt();
      m.add(OP_CTRL_WRITE, 0, 0, CTRL_RESET & ~(32'hF << 25));
      mgmt_quiet(m);
      for (int i = 0; i < 3; i++) send_user(113, 0);
      wait_idle();
      wait_cycles(12000);
      m = new_mgmt();
      m.add(OP_CONN_READ, 22'(113), 0, 0);
      m.add(OP_CNT_READ, 22'(CNT_FRAMES_AGED), 0, 0);
      mgmt_quiet(m);
      send_user(113, 1);
      wait_idle();
      check_counters();
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "commands": test_commands();
        "replicate": test_replicate();
        "merge": test_merge();
        "backpressure": test_backpressure();
        "exhaust": test_exhaust();
        "reset": test_reset();
        "fabric": test_fabric();
        "age": test_age();
        "links": test_links();
        "lookup": test_lookup();
        default: fail({"unknown test ", name});
      endcase
    endtask


endclass

module sungari_tb;
  sungari_pins pins ();
  wire ing_clk = pins.ing_clk;
  wire core_clk = pins.core_clk;
  wire ing_ready = pins.ing_ready;
  logic [31:0] ing_data = 0;
  logic ing_soc = 0;
  logic ing_valid = 0;
  wire egr_clk;
  wire [31:0] egr_data;
  wire egr_soc;
  wire egr_valid;
  logic egr_ready = 0;
  logic rst_n = 0;

  sungari dut (
    .ing_clk(pins.ing_clk),
    .ing_data(ing_data),
    .ing_soc(ing_soc),
    .ing_valid(ing_valid),
    .ing_ready(pins.ing_ready),
    .egr_clk(egr_clk),
    .egr_data(egr_data),
    .egr_soc(egr_soc),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .core_clk(pins.core_clk),
    .rst_n(rst_n),
    .scan_en(pins.scan_en),
    .test_mode(pins.test_mode)
  );

  bench_env env;
  bit started = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", pins.core_period));
    #1.3;
    forever #(pins.core_period / 2.0) pins.core_clk = ~pins.core_clk;
  end

  always @(posedge egr_clk) pins.egr_cycles++;

  initial forever #5.0 pins.ing_clk = ~pins.ing_clk;

  // rst_n is driven here, off the clock edges, because a class cannot wake the design's processes through an interface
  assign pins.rst_n = rst_n;

  initial forever begin
    @(posedge ing_clk);
    #1.7;
    if (rst_n == pins.reset_request) rst_n = !pins.reset_request;
  end

  // reset checks
  always @(posedge ing_ready) begin
    if (started && env.armed && env.waiting_table) begin
      if (pins.core_cycles - env.release_cycle < 512)
        fail($sformatf("ing_ready rose %0d core cycles after reset, before the table walk of 512", pins.core_cycles - env.release_cycle));
      env.waiting_table = 0;
    end
  end

  always @(negedge ing_ready) if (started && env.armed && pins.rst_n) env.ready_dropped = 1;

  always @(posedge egr_clk) begin
    if (started && env.armed && !pins.rst_n && egr_valid) fail("egr_valid high during reset");
    if (started && env.armed && !pins.rst_n && ing_ready) fail("ing_ready high during reset");
  end

  // ingress driver
  bit [2:0] ready_history = 0;
  int words_after_fall = 0;

  function automatic bit may_start();
    if (env.ing_late) return |ready_history;
    return ready_history[0];
  endfunction

  task automatic next_cycle();
    @(posedge ing_clk);
    #2.0;
    ready_history = {ready_history[1:0], ing_ready};
  endtask

  task automatic drive_idle();
    ing_valid = 0;
    ing_soc = env.random_below(3) == 0;
    ing_data = env.random_word();
  endtask

  task automatic drive_word(bit soc, bit [31:0] data);
    ing_valid = 1;
    ing_soc = soc;
    ing_data = data;
    if (ing_ready) begin
      words_after_fall = 0;
    end else begin
      words_after_fall++;
      if (words_after_fall > 17) fail("bench fabric sent more than 17 words after ing_ready fell");
    end
  endtask

  task automatic send_cell(ingress_cell item);
    int epoch;
    epoch = env.reset_epoch;
    if (env.walk_pending) begin
      env.model.fabric_walk();
      env.walk_pending = 0;
    end
    for (int i = 0; i < item.words; i++) begin
      if (i > 0) begin
        for (int g = 0; g < item.gap[i]; g++) begin
          drive_idle();
          next_cycle();
        end
      end
      drive_word(i == 0, item.w[i]);
      if (i < item.words - 1) next_cycle();
    end
    for (int k = 0; k < item.orphans; k++) begin
      next_cycle();
      drive_word(0, env.random_word());
    end
    env.cells_driven++;
    if (epoch != env.reset_epoch || !pins.rst_n) return;
    if (item.request != null && item.words == 14) begin
      env.model.predict(item.request, item.w);
    end else begin
      env.model.ingress(item);
    end
    if (item.orphans > 0) env.model.orphan_run();
  endtask

  initial begin : ingress_driver
    wait (started);
    forever begin
      next_cycle();
      if (env.ing_queue.size() > 0 && env.ing_queue[0].lead > 0) begin
        env.ing_queue[0].lead--;
        drive_idle();
      end else if (env.ing_queue.size() > 0 && may_start() && pins.rst_n) begin
        ingress_cell item;
        env.ing_busy = 1;
        item = env.ing_queue.pop_front();
        send_cell(item);
        env.ing_busy = 0;
      end else begin
        drive_idle();
      end
    end
  end

  // egress ready, as a traffic manager drives it
  int egr_low_edges = 0;
  int egr_low_words = 0;
  bit egr_low = 0;

  task automatic set_egr_ready(bit value);
    if (value == egr_ready) return;
    egr_ready = value;
    if (!value) begin
      egr_low = 1;
      egr_low_edges = 0;
      egr_low_words = 0;
    end else begin
      egr_low = 0;
    end
  endtask

  initial begin : egress_ready_driver
    wait (started);
    forever begin
      @(posedge egr_clk);
      if (env.egr_mode == 1) begin
        int hold;
        #(1.3 + env.random_below(8));
        set_egr_ready(env.random_below(4) != 0);
        hold = env.random_below(40);
        repeat (hold) @(posedge egr_clk);
      end else if (env.egr_mode == 2) begin
        #3.0;
        set_egr_ready(1);
      end else if (env.egr_mode == 3) begin
        #3.0;
        set_egr_ready(0);
      end
    end
  end

  always @(negedge egr_clk) if (egr_low) egr_low_edges++;

  // egress monitor
  bit [31:0] monitor_words[14];

  // idle egress words, checked from the first release of rst_n on
  always @(posedge egr_clk)
    if (started && env.armed && (pins.rst_n || env.reset_epoch > 1) && !egr_valid && (egr_data !== 0 || egr_soc !== 0))
      fail($sformatf("egress data %08h, soc %b while egr_valid is low", egr_data, egr_soc));

  always @(posedge egr_clk) begin
    if (!started || !pins.rst_n) begin
      if (started) env.monitor_count = 0;
    end else if (env.armed) begin
      if (egr_valid) begin
        if (egr_low) begin
          egr_low_words++;
          if (egr_soc && egr_low_edges > 3)
            fail($sformatf("egress cell started %0d egr_clk cycles after egr_ready fell", egr_low_edges));
          if (egr_low_words > 17) fail("more than 17 egress words after egr_ready fell");
        end
        if (egr_soc) begin
          if (env.monitor_count != 0) runt("a new start of cell");
          env.monitor_count = 0;
        end else if (env.monitor_count == 0) begin
          fail($sformatf("egress word %08h without a start of cell", egr_data));
        end
        if (egr_soc || env.monitor_count > 0) begin
          monitor_words[env.monitor_count] = egr_data;
          env.monitor_count++;
          if (env.monitor_count == 14) begin
            env.monitor_count = 0;
            env.model.egress(monitor_words);
          end
        end
      end else if (env.monitor_count != 0) begin
        runt("egr_valid low");
      end
    end
  end

  function automatic void runt(string cause);
    if (!env.runt_allowed) fail($sformatf("egress cell cut after %0d words by %s", env.monitor_count, cause));
    env.runts++;
    env.monitor_count = 0;
  endfunction

  // egress outputs change only at egr_clk falling edges, half a period before the rising edge that samples them
  realtime egr_fall_time = 0;
  realtime egr_change_time = 0;

  always @(negedge egr_clk) egr_fall_time = $realtime;

  always @(egr_valid or egr_soc or egr_data) begin
    egr_change_time = $realtime;
    #0.001;
    if (started && env.armed && pins.rst_n && egr_change_time != egr_fall_time)
      fail($sformatf("egress outputs changed at %0.3f ns, between egr_clk edges", egr_change_time));
  end

  // watchdog
  initial begin : watchdog
    wait (started);
    forever begin
      #10_000;
      if ($realtime > env.deadline) begin
        fail("watchdog: the run took too long");
        env.finish_run();
      end
    end
  end

  initial begin : main
    env = new(pins);
    void'($value$plusargs("test=%s", env.test_name));
    void'($value$plusargs("seed=%d", env.seed));
    env.prng_state = 32'h9E37_79B9 ^ (env.seed * 32'h85EB_CA6B);
    if (env.prng_state == 0) env.prng_state = 1;
    started = 1;
    env.start_chip();
    env.run_test(env.test_name);
    env.wait_idle();
    env.check_free_idle();
    env.check_counters();
    env.model.settle();
    if (env.model.outstanding() != 0) env.model.report_missing();
    env.finish_run();
  end

endmodule
