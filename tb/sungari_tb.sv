`timescale 1ns/1ps

interface sungari_pins;
  logic ing_clk = 0;
  logic core_clk = 0;
  wire ing_ready;
  wire rst_n;
  logic reset_request = 1;
  logic shift_request = 0;
  real core_period = 8.5734;
  longint core_cycles = 0;
  longint egr_cycles = 0;
  int reset_edges = 0;
  real reset_lead = 0;
  // a leaf write at one of whose edges a wrapper drops rst_n: 0 mgmt loads it, 1 repl takes it, 2 the table is written
  bit take_armed = 0;
  int take_leaf = 0;
  int take_point = 0;
  real take_lead = 0;
  // rst_n low for less than a core cycle: it falls a delay after the core_clk edge that follows the given number of
  // them and rises a width later
  int pulse_edges = 0;
  real pulse_delay = 0;
  real pulse_width = 0;
  int pulses = 0;

  always @(posedge core_clk) core_cycles++;
endinterface

import sungari_ref_pkg::*;

typedef bit [31:0] cell_words_t[14];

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
    int runt_words = 0;
    bit [31:0] ctrl_force = 0;
    bit figures = 1;
    bit [31:0] header_flip = 0;
    bit ing_force = 0;
    bit shift_phase = 0;
    bit shift_steady = 0;
    bit probe_serial = 0;
    bit record_cells = 0;
    cell_words_t sent_cells[bit [31:0]];
    mgmt_cell sent_mgmt[bit [31:0]];
    bit [63:0] slot_tags[int];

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

    // rst_n falls a lead before the core_clk edge that follows the given number of them, rather than on the fabric
    // clock, so that a test can place the fall at a point of the core's work
    task place_reset(int edges, real lead, real low_ns);
      pins.reset_lead = lead;
      pins.reset_edges = edges;
      while (pins.rst_n !== 1'b0) @(posedge pins.ing_clk);
      pulse_reset(low_ns);
    endtask

    // the pulse ends before the next core_clk edge, so the model is reset at that edge, before any egress cell can
    // follow it
    task short_reset(int edges, real delay, real width);
      int count;
      count = pins.pulses;
      pins.pulse_delay = delay;
      pins.pulse_width = width;
      pins.pulse_edges = edges;
      while (pins.pulses == count) @(posedge pins.core_clk);
      reset_epoch++;
      model.chip_reset();
      release_cycle = pins.core_cycles;
      waiting_table = 1;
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
      pins.shift_request = 1;
      wait_ing(10);
      core_start = pins.core_cycles;
      egr_start = pins.egr_cycles;
      shift_steady = 1;
      wait_ing(200);
      shift_steady = 0;
      core_count = pins.core_cycles - core_start;
      egr_count = pins.egr_cycles - egr_start;
      if (egr_count < core_count - 1 || egr_count > core_count + 1)
        fail($sformatf("egr_clk rose %0d times in shift mode against %0d core_clk cycles", egr_count, core_count));
      pins.shift_request = 0;
      wait_ing(2);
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
      if (record_cells) sent_cells[item.w[2]] = item.w;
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

    // a stray cell that leaves after the settling time is still caught as unexplained by a later wait, so only the
    // end of a test, which a reset follows, waits longer
    task wait_idle(realtime limit = 1_000_000, int settle = 80);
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
        wait_ing(settle);
        if (model.outstanding() == 0 && seen == model.cells_seen && monitor_count == 0) break;
      end
      model.idle_point();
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
      for (int k = 0; k < 4; k++) if (m.cmd[k][31:28] == 4'(OP_CTRL_WRITE)) m.lo[k] |= ctrl_force;
      mgmt_sequence++;
      m.header = ((random_word() & 32'hFFF0_000F) | {12'b0, 16'(mgmt_sequence), 4'b0}) ^ header_flip;
      item = new();
      item.request = m;
      item.w[0] = (random_word() & 32'hFFFF_FE00) | 32'(MGMT_CONN);
      item.w[1] = m.header;
      m.payload(words);
      for (int i = 0; i < 12; i++) item.w[i + 2] = words[i];
      for (int i = 0; i < 15; i++) item.gap[i] = ing_gap_max > 0 ? random_below(ing_gap_max + 1) : 0;
      if (record_cells) sent_mgmt[m.header] = m;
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
      for (int group = 0; group < 4; group++) begin
        mgmt_cell m;
        m = new_mgmt();
        for (int k = 0; k < 4; k++) m.add(OP_CNT_READ, 22'(group * 4 + k), random_word(), random_word());
        for (int k = 0; k < 4; k++) m.loose[k] = group * 4 + k < COUNTERS;
        mgmt_quiet(m);
        // the reply that carried the count has been counted as sent since
        for (int k = 0; k < 4; k++)
          if (group * 4 + k < COUNTERS) model.set_counter(group * 4 + k, m.reply_low(k) + 32'(group * 4 + k == CNT_CELLS_SENT));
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

    // BUF_READ argument: slot bits 8:0, bank, own slot, slot bit 9
    function bit [21:0] buf_arg(int slot, int bank, bit own = 0);
      return 22'((((slot >> 9) & 1) << 13) | (int'(own) << 12) | ((bank & 7) << 9) | (slot & 511));
    endfunction

    task setup_replicate(int conn, int base, int count);
      write_conn(conn, config_word(TYPE_REPLICATE, base, count, 0));
    endtask

    task setup_merge(int conn, int queue);
      write_conn(conn, config_word(TYPE_MERGE, random_below(1024), random_below(2048), queue));
    endtask

    task send_mix(int cells, int rep_first, int rep_count, int merge_first, int merge_count, int drop_conn);
      int left[CONNS];
      for (int i = 0; i < CONNS; i++) left[i] = 0;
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
      else if (figures) begin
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
          for (int k = 0; k < 4; k++) m.add(OP_BUF_READ, buf_arg(random_below(SLOTS), half * 4 + k, 1), random_word(), random_word());
          m.quiet = 1;
          mgmt(m);
          note_latency(m);
        end
      end

      // slots other than its own, data unknown
      for (int i = 0; i < 4; i++) begin
        mgmt_cell m;
        m = new_mgmt();
        for (int k = 0; k < 4; k++) m.add(OP_BUF_READ, buf_arg(random_below(SLOTS), (i * 4 + k) % 8), random_word(), random_word());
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
      if (!figures) return;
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

      // three interleaved frames of about 380 cells on one queue, 1,022 cells held before the first no-slot drop
      for (int i = 0; i < 341; i++)
        for (int c = 70; c < 73; c++)
          if (!(c == 72 && i == 340)) send_user(c, 0, c == 70 ? FATE_AUTO : FATE_MAYBE);
      wait_idle();
      m = new_mgmt();
      m.add(OP_FREE_READ, 0, 0, 0);
      m.add(OP_CNT_READ, 22'(CNT_DROP_NO_SLOT), 0, 0);
      m.loose[0] = 1;
      mgmt_quiet(m);
      if (free_of(m, 0) != 1) fail($sformatf("free slots with 1022 cells held and a management cell: %0d, expected 1", free_of(m, 0)));
      send_user(75, 1, FATE_NO_SLOT);
      send_user(74, 0, FATE_NO_SLOT);
      wait_idle();
      for (int i = 341; i < 380; i++)
        for (int c = 70; c < 73; c++) send_user(c, i == 379, c == 70 ? (i == 341 ? FATE_NO_SLOT : FATE_AUTO) : FATE_MAYBE);
      m = new_mgmt();
      m.add(OP_FREE_READ, 0, 0, 0);
      m.add(OP_CNT_READ, 22'(CNT_DROP_NO_SLOT), 0, 0);
      mgmt(m);
      wait_idle();
      model.uncertain_counters(16'hFFFF);
      wait_free(IDLE_FREE_SEEN);
      check_free_idle();
      resync_counters();

      // the rest of the frame whose first cell found no slot
      send_user(74, 0);
      send_user(74, 1);
      wait_idle();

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

    // congestion marking

    task setup_marking();
      write_leaves(800, 48);
      setup_replicate(120, 800, 1);
      setup_replicate(121, 801, 2);
      setup_replicate(122, 803, 3);
      setup_replicate(123, 806, 40);
      for (int q = 16; q < 20; q++) write_queue(q, queue_header(q));
      setup_merge(130, 16);
      setup_merge(131, 17);
      setup_merge(140, 18);
      setup_merge(141, 19);
      batch_flush();
      wait_idle();
    endtask

    // age walk off, so that open frames hold their slots
    function bit [31:0] marking_ctrl(int threshold, bit enable);
      return (enable ? CTRL_MARKING : 32'h0) | 32'(threshold);
    endfunction

    task set_marking(int threshold, bit enable);
      mgmt_cell m;
      m = new_mgmt();
      m.add(OP_CTRL_WRITE, above(0), random_word(), marking_ctrl(threshold, enable));
      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
      mgmt_quiet(m);
    endtask

    function int held_slots();
      bit exact;
      return model.open_cells(exact);
    endfunction

    // the first 208 held cells go to connection 130, the rest to 131, with OAM cells among them
    task hold_slots(int target);
      int held;
      for (int c = 130; c < 132; c++)
        if (model.conn_discarding[c] || model.conn_unsure[c]) send_user(c, 1);
      held = held_slots();
      for (int i = held; i < target; i++) begin
        int conn;
        conn = i < 208 ? 130 : 131;
        if (i % 8 == 5) push(data_cell(conn, {1'b1, 2'(random_below(4))}, 1'(random_below(2))));
        else send_user(conn, 0);
      end
      wait_idle();
      if (held_slots() != target) fail($sformatf("%0d slots held by open frames, expected %0d", held_slots(), target));
    endtask

    function ingress_cell probe_cell(int conn, bit [2:0] pti);
      ingress_cell item;
      item = data_cell(conn, pti, 1'(random_below(2)));
      return item;
    endfunction

    // cells sent one at a time onto a steady fill level, each judged exactly: copies of two and three
    // leaves and a one-cell frame, then OAM, RM and EFCI cells that must leave as they came
    task probe(bit marked, bit merged, int discard_conn = -1);
      bit [2:0] side[5] = '{3'b100, 3'b101, 3'b110, 3'b010, 3'b011};
      mgmt_cell m;
      int exact_before;
      int free_before;
      int set_before;
      int expected;
      m = new_mgmt();
      m.add(OP_FREE_READ, above(0), random_word(), random_word());
      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
      mgmt_quiet(m);
      exact_before = model.marks_exact;
      free_before = model.marks_free;
      set_before = model.marks_set;
      push(probe_cell(121, 3'b000));
      wait_idle();
      push(probe_cell(122, 3'b001));
      wait_idle();
      expected = 5;
      if (merged) begin
        push(probe_cell(140, 3'b001));
        wait_idle();
        expected++;
      end

      // with the buffer nearly full these go one at a time, so that none finds too few free slots
      foreach (side[i]) begin
        push(probe_cell(120, side[i]));
        if (held_slots() > SLOTS - 12 || probe_serial) wait_idle();
      end
      if (discard_conn >= 0) begin
        send_user(discard_conn, 0, FATE_EARLY_DISCARD);
        send_user(discard_conn, 0);
        send_user(discard_conn, 1);
      end
      wait_idle();
      if (model.marks_free != free_before)
        fail($sformatf("%0d probe cells at %0d free slots not judged exactly", model.marks_free - free_before, free_of(m, 0)));
      if (model.marks_exact - exact_before != expected)
        fail($sformatf("%0d probe cells judged, expected %0d", model.marks_exact - exact_before, expected));
      if (model.marks_set - set_before != (marked ? expected : 0))
        fail($sformatf("%0d probe cells marked at %0d free slots, expected %0d", model.marks_set - set_before,
                       free_of(m, 0), marked ? expected : 0));
    endtask

    // a held frame closed and sent whole while its own slots free up, so the free-slot count rises
    // through twice the threshold; only the cell right after the crossing may go either way
    task release_frame(int conn, int threshold);
      int free_before;
      int set_before;
      int cells;
      int low;
      cells = model.conn_cells[conn] + 1;
      low = SLOTS - held_slots() - 1;
      set_marking(threshold, 1);
      free_before = model.marks_free;
      set_before = model.marks_set;
      send_user(conn, 1);
      wait_idle();
      if (model.marks_free - free_before > 1)
        fail($sformatf("%0d cells of a draining frame judged either way", model.marks_free - free_before));
      $display("frame of %0d cells drained from %0d free slots at threshold %0d: %0d marked", cells, low, threshold,
               model.marks_set - set_before);
    endtask

    // control writes and reads among other commands, one cell at a time and back to back, with the reply
    // port left at 0 so that every reply's port is known
    task mix_ctrl_commands();
      for (int n = 0; n < 32; n++) begin
        mgmt_cell m;
        m = new_mgmt();
        for (int k = 0; k < 4; k++) begin
          case (random_below(7))
            0, 1: m.add(OP_CTRL_WRITE, above(0), random_word(), random_word() & 32'h3E1F_FFFF);
            2: m.add(OP_CTRL_READ, above(0), random_word(), random_word());
            3: m.add(OP_LEAF_WRITE, 22'(900 + random_below(20)) | above(10), random_word(), random_word());
            4: m.add(OP_CONN_WRITE, 22'(200 + random_below(10)) | above(9), random_word(), random_word() & 32'h3FFF_FFFC);
            5: m.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED + random_below(4)) | above(4), random_word(), random_word());
            default: m.add(OP_NOP, 22'(random_word()), random_word(), random_word());
          endcase
        end
        if (n < 16) mgmt_quiet(m);
        else mgmt_send(m);
      end
      wait_idle();
    endtask

    task test_marking_edge();
      mgmt_cell m;
      setup_marking();
      mix_ctrl_commands();

      // bits 30:29 read back, bit 31 reads zero
      m = new_mgmt();
      m.add(OP_CTRL_WRITE, above(0), random_word(), marking_ctrl(32, 1) | 32'hC000_0000);
      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
      m.add(OP_CTRL_WRITE, above(0), random_word(), marking_ctrl(256, 0) | 32'h8000_0000);
      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
      mgmt_quiet(m);

      // disabled, nothing is marked or counted
      probe(0, 1);
      check_counters();

      // release 2.3 marked every cell from a threshold of 256; with 1,024 slots an idle buffer is not congested
      // until 512
      set_marking(256, 1);
      probe(0, 1);
      probe_serial = 1;
      set_marking(511, 1);
      probe(0, 1);
      probe_serial = 0;

      // thresholds whose double is above every free-slot count; an idle buffer still has more free slots than
      // any of them, so frames are not discarded early
      set_marking(512, 1);
      probe(1, 1);
      set_marking(600, 1);
      probe(1, 1);
      set_marking(1023, 1);
      probe(1, 1);
      check_counters();

      // free slots 2T and 2T - 1 at the decision, with 2T above 511 and below
      probe_serial = 1;
      set_marking(511, 1);
      hold_slots(1);
      probe(0, 1);
      hold_slots(2);
      probe(1, 1);
      probe_serial = 0;
      set_marking(300, 1);
      hold_slots(423);
      probe(0, 1);
      hold_slots(424);
      probe(1, 1);
      set_marking(200, 1);
      hold_slots(623);
      probe(0, 1);
      hold_slots(624);
      probe(1, 1);
      set_marking(100, 1);
      hold_slots(823);
      probe(0, 1);
      hold_slots(824);
      probe(1, 1);
      set_marking(2, 1);
      hold_slots(1019);
      probe(0, 1);
      hold_slots(1020);
      probe(1, 1);

      // threshold 0 never marks, with the buffer nearly full
      set_marking(0, 1);
      probe(0, 1);
      check_counters();

      release_frame(131, 150);
      release_frame(130, 200);
      check_counters();
      set_marking(32, 0);
    endtask

    // the enable and the threshold rewritten while copies and frames leave
    task test_marking_write();
      int from_threshold[6] = '{600, 600, 0, 600, 150, 200};
      bit from_enable[6] = '{0, 1, 1, 1, 1, 1};
      int to_threshold[6] = '{600, 600, 600, 0, 200, 150};
      bit to_enable[6] = '{1, 0, 1, 1, 1, 1};
      setup_marking();
      for (int round = 0; round < 12; round++) begin
        int pick;
        int exact_before;
        int free_before;
        int set_before;
        mgmt_cell m;
        // the rounds at 600 come before the held ones, whose 400 free slots would discard their frames early
        pick = round < 8 ? round % 4 : 4 + round % 2;
        if (pick == 4 && held_slots() == 0) hold_slots(624);
        set_marking(from_threshold[pick], from_enable[pick]);
        exact_before = model.marks_exact;
        free_before = model.marks_free;
        set_before = model.marks_set;
        push(probe_cell(123, 3'b000));
        send_frame(140, 6);
        m = new_mgmt();
        m.add(OP_CTRL_WRITE, above(0), random_word(), marking_ctrl(to_threshold[pick], to_enable[pick]));
        mgmt_send(m);
        ing_queue[$].lead = 5 + round * 23;
        send_frame(141, 8);
        for (int i = 0; i < 4; i++) send_user(121 + i % 2, random_below(2));
        mgmt_wait(m);
        wait_idle();
        if (model.marks_free - free_before > 12)
          fail($sformatf("%0d cells judged either way around one control write", model.marks_free - free_before));
        $display("write %08h to %08h: %0d cells exact, %0d either way, %0d marked", marking_ctrl(from_threshold[pick],
                 from_enable[pick]), marking_ctrl(to_threshold[pick], to_enable[pick]), model.marks_exact - exact_before,
                 model.marks_free - free_before, model.marks_set - set_before);
        if (pick == 5) check_counters();
      end
      for (int c = 130; c < 132; c++) send_user(c, 1);
      wait_idle();
      check_counters();
      set_marking(32, 0);
    endtask

    // rst_n in mid-traffic while every cell is marked; the enable and the count are cleared, and a management
    // cell and a user cell go in the first cycle that ing_ready allows
    task test_marking_reset();
      for (int round = 0; round < 3; round++) begin
        mgmt_cell m;
        int set_before;
        setup_marking();
        set_marking(round == 1 ? 475 : 450, 1);
        hold_slots(212);
        egr_mode = round == 2 ? 2 : 1;
        set_before = model.marks_set;
        push(probe_cell(123, 3'b000));
        send_frame(140, 5);
        for (int i = 0; i < 6; i++) send_user(121 + i % 2, random_below(2));
        send_frame(141, 4);
        while (model.marks_set - set_before < 10 + round * 7) @(posedge pins.ing_clk);
        send_user(122, 0);
        while (!ing_busy) @(posedge pins.ing_clk);
        repeat (2 + round * 5) @(posedge pins.ing_clk);
        #(1.1 + round);
        runt_allowed = 1;
        pulse_reset(60 + round * 17);
        ing_queue.delete();
        model.uncertain_counters(16'(1 << CNT_DROP_FRAMING));
        egr_mode = 2;

        m = new_mgmt();
        m.add(OP_CTRL_READ, 0, 0, 0);
        m.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
        m.add(OP_CNT_READ, 22'(CNT_CELLS_SENT), 0, 0);
        m.add(OP_CONN_READ, 22'(121), 0, 0);
        mgmt_send(m);
        send_user(121, 0);
        mgmt_wait(m, 500_000);
        runt_allowed = 0;
        if (m.reply_low(0) != CTRL_RESET) fail($sformatf("control register %08h after reset", m.reply_low(0)));
        if (m.reply_low(1) != 0) fail($sformatf("CELLS_MARKED %0d after reset", m.reply_low(1)));
        if (m.reply_low(2) != 0) fail($sformatf("CELLS_SENT %0d after reset", m.reply_low(2)));
        check_counters();
        resync_counters();

        // the enable stays off until written, whatever the threshold
        setup_marking();
        set_marking(600, 0);
        hold_slots(round * 100);
        probe(0, 1);
        set_marking(600, 1);
        probe(1, 1);
        send_user(130, 1);
        wait_idle();
        check_counters();
      end
      set_marking(32, 0);
    endtask

    // FABRIC_RESET keeps the enable and the count: at idle exactly, in mid-traffic from what the pins saw
    task test_marking_fabric();
      mgmt_cell m;
      setup_marking();
      set_marking(600, 1);
      probe(1, 1);
      m = new_mgmt();
      m.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
      m.add(OP_FABRIC_RESET, above(0), random_word(), random_word());
      m.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
      m.add(OP_CTRL_READ, 0, 0, 0);
      runt_allowed = 1;
      mgmt_quiet(m);
      runt_allowed = 0;
      walk_pending = 1;
      if (m.reply_low(0) == 0) fail("no cell marked before the fabric reset at idle");
      for (int c = 130; c < 142; c += c == 131 ? 9 : 1) send_user(c, 1);
      wait_idle();
      probe(1, 1);

      for (int round = 0; round < 3; round++) begin
        mgmt_cell reset_cell;
        mgmt_cell first;
        int low;
        int runts_before;
        int seen_before;
        bit [31:0] count_before;
        bit [31:0] lost_before;
        bit [31:0] lost;
        bit [31:0] least;
        set_marking(450, 1);
        hold_slots(212);
        probe(1, 1);

        egr_mode = round == 0 ? 2 : 1;
        push(probe_cell(123, 3'b000));
        send_frame(140, 5);
        for (int i = 0; i < 5; i++) send_user(121 + i % 2, random_below(2));
        drain_ingress();
        wait_ing(40 + round * 60);
        runt_allowed = 1;
        runts_before = runts;
        seen_before = model.marks_set;
        count_before = model.counter[CNT_CELLS_MARKED];
        lost_before = model.counter[CNT_EGRESS_LOST];
        model.make_lossy();
        model.lossy_window = 1;
        model.uncertain_counters(16'hFFFF);
        reset_cell = new_mgmt();
        reset_cell.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
        reset_cell.add(OP_FABRIC_RESET, above(0), random_word(), random_word());
        reset_cell.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
        mgmt_send(reset_cell);
        low = 0;
        while (low < 12) begin
          @(posedge pins.ing_clk);
          low = pins.ing_ready ? 0 : low + 1;
        end
        walk_pending = 1;
        first = new_mgmt();
        first.add(OP_CTRL_READ, 0, 0, 0);
        first.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
        first.add(OP_CNT_READ, 22'(CNT_EGRESS_LOST), 0, 0);
        first.add(OP_CONN_READ, 22'(130), 0, 0);
        for (int k = 0; k < 4; k++) first.sure[k] = 1;
        mgmt_send(first);
        send_user(121, 0);
        mgmt_wait(reset_cell, 500_000);
        mgmt_wait(first, 500_000);
        egr_mode = 2;
        wait_idle();
        runt_allowed = 0;
        if (!first.reply_low(0)[29]) fail($sformatf("control register %08h after a fabric reset", first.reply_low(0)));
        if (reset_cell.reply_low(2) < reset_cell.reply_low(0) || first.reply_low(1) < reset_cell.reply_low(2))
          fail($sformatf("CELLS_MARKED %0d, %0d, %0d across a fabric reset", reset_cell.reply_low(0),
                         reset_cell.reply_low(2), first.reply_low(1)));

        // the count holds every marked cell seen, and may hold marked cells lost from the egress FIFO
        m = new_mgmt();
        m.add(OP_CNT_READ, 22'(CNT_CELLS_MARKED), 0, 0);
        m.add(OP_CNT_READ, 22'(CNT_EGRESS_LOST), 0, 0);
        m.loose[0] = 1;
        m.loose[1] = 1;
        mgmt_quiet(m);
        least = count_before + 32'(model.marks_set - seen_before);
        lost = m.reply_low(1) - lost_before + 32'(runts - runts_before);
        if (m.reply_low(0) < least || m.reply_low(0) > least + lost)
          fail($sformatf("CELLS_MARKED %0d after a fabric reset, expected %0d to %0d", m.reply_low(0), least, least + lost));
        for (int c = 130; c < 142; c += c == 131 ? 9 : 1) send_user(c, 1);
        wait_idle();
        resync_counters();
        model.settle(lost != 0 || runts != runts_before);

        // the held frames were discarded, so the buffer is no longer congested once their slots are back
        wait_free(IDLE_FREE_SEEN);
        probe(0, 1);
      end
      set_marking(32, 0);
    endtask

    // selective CLP-1 discard

    // the marking connections, a replicate connection with no leaf and a disabled one
    task setup_clp();
      setup_marking();
      setup_replicate(124, 850, 0);
      write_conn(125, 0);
      batch_flush();
      wait_idle();
    endtask

    // age walk off, so that open frames hold their slots
    function bit [31:0] clp_ctrl(int threshold, bit enable);
      return (enable ? CTRL_CLP_DISCARD : 32'h0) | 32'(threshold);
    endfunction

    task set_clp(int threshold, bit enable);
      mgmt_cell m;
      m = new_mgmt();
      m.add(OP_CTRL_WRITE, above(0), random_word(), clp_ctrl(threshold, enable));
      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
      mgmt_quiet(m);
    endtask

    // one cell onto a steady fill level, so that the free-slot count at its decision is exact
    task clp_probe(int conn, bit [2:0] pti, bit clp, int fate = FATE_AUTO);
      ingress_cell item;
      item = data_cell(conn, pti, clp);
      item.fate = fate;
      push(item);
      wait_idle();
    endtask

    // with H slots held by open frames and nothing else in the chip, a cell finds 1,024 - H free slots, as
    // FREE_READ shows (1,023 - H, since the management cell holds one)
    task clp_level(int held);
      mgmt_cell m;
      hold_slots(held);
      m = new_mgmt();
      m.add(OP_FREE_READ, above(0), random_word(), random_word());
      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
      mgmt_quiet(m);
      if (free_of(m, 0) != SLOTS - 1 - held)
        fail($sformatf("free slots with %0d held and a management cell: %0d, expected %0d", held, free_of(m, 0),
                       SLOTS - 1 - held));
    endtask

    // every kind of cell at F = T (stored) and at F = T - 1 (CLP-1 replicate cells dropped)
    task clp_boundary(int threshold);
      bit [31:0] discards;
      clp_level(SLOTS - threshold);
      discards = model.counter[CNT_DROP_DISCARD];
      clp_probe(121, 3'b000, 1);
      clp_probe(122, 3'b100, 1);
      clp_probe(140, 3'b001, 1);
      check_counters();
      if (model.counter[CNT_DROP_DISCARD] != discards) fail($sformatf("cells discarded at %0d free slots", threshold));

      clp_level(SLOTS + 1 - threshold);
      clp_probe(121, 3'b000, 1, FATE_EARLY_DISCARD);
      clp_probe(123, 3'b010, 1, FATE_EARLY_DISCARD);
      clp_probe(122, 3'b100, 1, FATE_EARLY_DISCARD);
      clp_probe(122, 3'b000, 0, FATE_EARLY_DISCARD);
      clp_probe(120, 3'b001, 0, FATE_EARLY_DISCARD);
      clp_probe(140, 3'b001, 1, FATE_EARLY_DISCARD);
      clp_probe(141, 3'b000, 0, FATE_EARLY_DISCARD);
      clp_probe(141, 3'b001, 1);
      clp_probe(124, 3'b000, 1, FATE_EARLY_DISCARD);
      clp_probe(125, 3'b000, 1, FATE_EARLY_DISCARD);
      check_counters();

      // three CLP-1 replicate cells, and the two frames that early discard dropped, one of them in two cells
      if (model.counter[CNT_DROP_DISCARD] != discards + 6)
        fail($sformatf("%0d cells discarded at %0d free slots, expected 6", model.counter[CNT_DROP_DISCARD] - discards,
                       threshold - 1));
    endtask

    task test_clp_discard();
      mgmt_cell m;
      setup_clp();

      // bit 30 reads back in the write reply and in CTRL_READ, bit 31 reads zero
      m = new_mgmt();
      m.add(OP_CTRL_WRITE, above(0), random_word(), clp_ctrl(32, 1) | 32'h8000_0000);
      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
      m.add(OP_CTRL_WRITE, above(0), random_word(), CTRL_RESET | 32'hC000_0000);
      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
      mgmt_quiet(m);
      if (m.reply_low(1) != clp_ctrl(32, 1) || m.reply_low(3) != (CTRL_RESET | CTRL_CLP_DISCARD))
        fail($sformatf("control register %08h and %08h after writes with bits 31:30 set", m.reply_low(1), m.reply_low(3)));

      // enable set, free slots T and T - 1 at the decision, first at thresholds that only an 11-bit free count
      // reaches. The held cells of 131 are merge cells of either CLP, stored below the threshold.
      set_clp(1023, 1);
      clp_boundary(1023);
      set_clp(512, 1);
      clp_boundary(512);
      set_clp(200, 1);
      clp_boundary(200);

      // enable clear: CLP-1 cells below the threshold are stored and copied
      set_clp(200, 0);
      clp_probe(121, 3'b000, 1, FATE_EARLY_DISCARD);
      clp_probe(123, 3'b001, 1, FATE_EARLY_DISCARD);
      clp_probe(122, 3'b100, 1, FATE_EARLY_DISCARD);
      clp_probe(140, 3'b001, 1, FATE_EARLY_DISCARD);
      check_counters();

      set_clp(32, 1);
      clp_boundary(32);
      set_clp(4, 1);
      clp_boundary(4);

      // threshold 0 drops nothing, at 3 free slots
      set_clp(0, 1);
      clp_probe(121, 3'b000, 1);
      clp_probe(140, 3'b001, 1);
      check_counters();

      // no slot comes before CLP-1 discard, at 2 free slots
      set_clp(32, 1);
      clp_level(SLOTS - 2);
      clp_probe(121, 3'b000, 1, FATE_NO_SLOT);
      clp_probe(122, 3'b000, 0, FATE_NO_SLOT);
      clp_probe(124, 3'b000, 1, FATE_NO_SLOT);
      check_counters();

      // the end of the first held frame finds no slot either, and frees the slots for the second
      clp_probe(130, 3'b001, 0, FATE_NO_SLOT);
      clp_probe(131, 3'b001, 1);
      check_counters();
      set_clp(32, 0);
    endtask

    // rst_n in mid-traffic with the enable set and every CLP-1 replicate cell dropped (a threshold of 1,023 with
    // two slots held), then a management cell and a CLP-1 cell in the first cycle that ing_ready allows
    task test_clp_reset();
      mgmt_cell m;
      mgmt_cell first;
      longint start;
      int low;
      setup_clp();
      set_clp(1023, 1);
      hold_slots(2);
      for (int i = 0; i < 6; i++) clp_probe(121 + i % 3, 3'(random_below(4)), 1, FATE_EARLY_DISCARD);
      check_counters();
      egr_mode = 1;
      start = cells_driven;
      for (int i = 0; i < 30; i++) begin
        bit clp;
        clp = 1'(random_below(2));
        push(data_cell(120 + i % 4, 3'(random_below(4)), clp));
        ing_queue[$].fate = clp ? FATE_EARLY_DISCARD : FATE_AUTO;
      end
      while (cells_driven < start + 12) @(posedge pins.ing_clk);
      while (!ing_busy) @(posedge pins.ing_clk);
      repeat (4) @(posedge pins.ing_clk);
      #1.3;
      runt_allowed = 1;
      pulse_reset(70);
      ing_queue.delete();
      model.uncertain_counters(16'(1 << CNT_DROP_FRAMING));
      egr_mode = 2;

      m = new_mgmt();
      m.add(OP_CTRL_READ, 0, 0, 0);
      m.add(OP_CNT_READ, 22'(CNT_DROP_DISCARD), 0, 0);
      m.add(OP_CONN_READ, 22'(121), 0, 0);
      m.add(OP_FREE_READ, 0, 0, 0);
      mgmt_send(m);
      send_user(121, 0);
      mgmt_wait(m, 500_000);
      runt_allowed = 0;
      if (m.reply_low(0) != CTRL_RESET) fail($sformatf("control register %08h after reset", m.reply_low(0)));
      if (m.reply_low(1) != 0) fail($sformatf("DROP_DISCARD %0d after reset", m.reply_low(1)));
      check_counters();
      resync_counters();

      // the enable stays clear until written: at the reset threshold of 32 a first merge cell is dropped and a
      // CLP-1 replicate cell is stored, both at 22 free slots
      setup_clp();
      clp_level(SLOTS - 22);
      clp_probe(121, 3'b000, 1, FATE_EARLY_DISCARD);
      clp_probe(140, 3'b001, 1, FATE_EARLY_DISCARD);
      check_counters();
      set_clp(32, 1);
      clp_probe(121, 3'b000, 1, FATE_EARLY_DISCARD);
      check_counters();
      send_user(130, 1);
      send_user(131, 1);
      wait_idle();

      // FABRIC_RESET at idle leaves the enable. Two cells of 40 leaves go first after it and hold their slots
      // while they are copied, so the CLP-1 cell behind them finds at most 1,022 free slots and is dropped.
      set_clp(1023, 1);
      m = new_mgmt();
      m.add(OP_CTRL_READ, 0, 0, 0);
      m.add(OP_FABRIC_RESET, above(0), random_word(), random_word());
      m.add(OP_CTRL_READ, 0, 0, 0);
      runt_allowed = 1;
      mgmt_send(m);
      low = 0;
      while (low < 12) begin
        @(posedge pins.ing_clk);
        low = pins.ing_ready ? 0 : low + 1;
      end
      walk_pending = 1;
      push(data_cell(123, 3'b000, 0));
      push(data_cell(123, 3'b000, 0));
      push(data_cell(121, 3'b000, 1));
      ing_queue[$].fate = FATE_EARLY_DISCARD;
      first = new_mgmt();
      first.add(OP_CTRL_READ, 0, 0, 0);
      first.add(OP_CNT_READ, 22'(CNT_DROP_DISCARD), 0, 0);
      mgmt_send(first);
      push(data_cell(122, 3'b000, 0));
      mgmt_wait(m, 500_000);
      mgmt_wait(first, 500_000);
      wait_idle();
      runt_allowed = 0;
      if (m.reply_low(2) != clp_ctrl(1023, 1) || first.reply_low(0) != clp_ctrl(1023, 1))
        fail($sformatf("control register %08h and %08h after a fabric reset", m.reply_low(2), first.reply_low(0)));
      check_counters();
      set_clp(32, 0);
    endtask

    // reads of an idle queue straight after reads of a queue whose one-cell frames keep arriving; the idle
    // queue's state is exact, so nothing of the busy queue may show in its reply
    task test_queue_reads();
      write_queue(9, queue_header(9));
      write_queue(29, queue_header(29));
      write_queue(30, queue_header(30));
      setup_merge(150, 9);
      batch_flush();
      wait_idle();

      for (int shift = 0; shift < 48; shift++) begin
        mgmt_cell slow;
        mgmt_cell m;
        send_user(150, 1);
        slow = new_mgmt();
        for (int k = 0; k < shift / 12; k++) slow.add(OP_BUF_READ, 22'(random_below(4096)), random_word(), random_word());
        mgmt_send(slow);
        m = new_mgmt();
        m.add(OP_MQ_READ, 22'(9) | above(7), random_word(), random_word());
        m.add(OP_MQ_READ, 22'(29) | above(7), random_word(), random_word());
        m.add(OP_MQ_READ, 22'(9) | above(7), random_word(), random_word());
        m.add(OP_MQ_READ, 22'(30) | above(7), random_word(), random_word());
        m.sure[1] = 1;
        m.sure[3] = 1;
        mgmt_send(m);
        for (int i = 0; i < 4; i++) begin
          send_user(150, 1);
          if (i == 0) ing_queue[$].lead = shift % 12;
        end
        mgmt_wait(m);
      end
      wait_idle();
      check_counters();
    endtask

    // words held in the ingress FIFO behind a full management queue and then taken at the core's rate: a stored
    // cell, then a whole cell with or without a one-word cell cut short between them, and the cell count before
    // them odd or even
    task test_backlog();
      write_leaves(950, 2);
      setup_replicate(160, 950, 1);
      setup_replicate(161, 951, 1);
      write_queue(14, queue_header(14));
      setup_merge(162, 14);
      batch_flush();
      wait_idle();

      for (int round = 0; round < 24; round++) begin
        mgmt_cell stalled[$];
        ingress_cell item;

        // queue 14 held mid-frame, so a header write waits and the management cells behind it fill the queue
        egr_mode = 3;
        wait_cycles(20);
        send_frame(162, 8);
        drain_ingress();
        wait_ing(300);
        if (round % 2 == 1) begin
          item = data_cell(161);
          item.words = 1;
          push(item);
        end
        for (int i = 0; i < 6; i++) begin
          mgmt_cell m;
          m = new_mgmt();
          if (i == 0) m.add(OP_MQ_WRITE, 22'(14) | above(7), random_word(), queue_header(14 + round));
          mgmt_send(m);
          stalled.push_back(m);
        end
        ing_late = 1;
        send_user(160, random_below(2));
        if (round % 4 < 2) begin
          item = data_cell(161);
          item.words = 1;
          push(item);
        end
        send_user(161, random_below(2));
        drain_ingress();
        wait_ing(100);
        if (pins.ing_ready) $display("note: ing_ready high with the ingress held");
        egr_mode = 2;
        foreach (stalled[i]) mgmt_wait(stalled[i]);
        wait_idle();
        ing_late = 0;
      end
      check_counters();
    endtask

    // management cells with random VCI bits in their headers, each header read back from its own slot and
    // returned in the reply
    task test_headers();
      for (int i = 0; i < 24; i++) begin
        mgmt_cell m;
        m = new_mgmt();
        m.add(OP_BUF_READ, 22'(1 << 12) | above(13), random_word(), random_word());
        m.add(OP_CNT_READ, 22'(CNT_MGMT_CELLS), random_word(), random_word());
        header_flip = random_word() & 32'h000F_FFF0;
        mgmt_send(m);
        header_flip = 0;
        if (i % 6 == 5) mgmt_wait(m);
      end
      wait_idle();
    endtask

    // enough drops of each small kind that every counter carries past bit 7, and an odd number of framing errors
    task test_counts();
      write_leaves(970, 1);
      write_conn(180, 0);
      setup_replicate(181, 970, 0);
      batch_flush();
      wait_idle();
      for (int i = 0; i < 260; i++) send_user(180 + i % 2, random_below(2));
      for (int i = 0; i < 141; i++) begin
        ingress_cell item;
        item = data_cell(181);
        item.words = 1 + i % 3;
        push(item);
      end
      send_user(180, 1);
      wait_idle();
    endtask

    // shift mode again, with egr_clk's phase to core_clk checked
    task test_shift_phase();
      shift_phase = 1;
      check_shift_clock();
      shift_phase = 0;
    endtask

    // with ingress processing held as in backlog, the fabric fills the 32-word ingress FIFO to the last entry
    // whatever ing_ready says, with a cell ending on that entry; no word may be lost
    task test_overflow();
      write_leaves(950, 2);
      setup_replicate(160, 950, 1);
      setup_replicate(161, 951, 1);
      write_queue(14, queue_header(14));
      setup_merge(162, 14);
      batch_flush();
      wait_idle();

      for (int round = 0; round < 4; round++) begin
        mgmt_cell stalled[$];
        ingress_cell item;
        egr_mode = 3;
        wait_cycles(20);
        send_frame(162, 8);
        drain_ingress();
        wait_ing(300);
        for (int i = 0; i < 6; i++) begin
          mgmt_cell m;
          m = new_mgmt();
          if (i == 0) m.add(OP_MQ_WRITE, 22'(14) | above(7), random_word(), queue_header(14 + round));
          mgmt_send(m);
          stalled.push_back(m);
        end
        send_user(160, random_below(2));
        drain_ingress();
        wait_ing(40);

        // 4 + 14 + 14 words, the first cell cut short by the next
        ing_force = 1;
        item = data_cell(161);
        item.words = 4;
        push(item);
        send_user(160, random_below(2));
        send_user(161, random_below(2));
        drain_ingress();
        ing_force = 0;
        wait_ing(100);
        egr_mode = 2;
        foreach (stalled[i]) mgmt_wait(stalled[i]);
        wait_idle();
      end
    endtask

    // a header write to every queue while that queue is held in mid-frame: the frame keeps its old header
    task test_header_writes();
      for (int q = 0; q < MQ_COUNT; q++) write_queue(q, queue_header(q));
      setup_merge(190, 0);
      batch_flush();
      wait_idle();

      for (int q = 0; q < MQ_COUNT; q++) begin
        mgmt_cell m;
        if (q > 0) begin
          write_conn(190, config_word(TYPE_MERGE, 0, 0, q));
          batch_flush();
        end
        egr_mode = 3;
        wait_cycles(20);
        send_frame(190, 6);
        drain_ingress();
        wait_ing(200);
        m = new_mgmt();
        m.add(OP_MQ_WRITE, 22'(q) | above(7), random_word(), queue_header(q + 40));
        mgmt_send(m);
        wait_ing(200);
        egr_mode = 2;
        mgmt_wait(m);
        send_frame(190, 2);
        wait_idle();
      end
    endtask


    // the derivative's buffer

    // the slots of a long discarded frame are freed some time after the discard, so later cells wait for the count
    task wait_free(int expected);
      mgmt_cell m;
      for (int tries = 0; tries < 40; tries++) begin
        m = new_mgmt();
        m.add(OP_FREE_READ, above(0), random_word(), random_word());
        m.loose[0] = 1;
        mgmt_quiet(m);
        if (free_of(m, 0) == expected) return;
        wait_cycles(200);
      end
      fail($sformatf("free slots %0d, expected %0d once a discard has freed its slots", free_of(m, 0), expected));
    endtask

    // one user cell after another on a merge connection, none of them an end of frame
    task hold_frame(int conn, int cells);
      for (int i = 0; i < cells; i++) send_user(conn, 0);
      wait_idle();
    endtask

    function bit [63:0] bank_word(cell_words_t w, int bank);
      case (bank)
        0: return {w[1], w[2]};
        6: return {w[13], 23'b0, w[0][8:0]};
        default: return {w[2 * bank + 1], w[2 * bank + 2]};
      endcase
    endfunction

    // the words that a slot holds when its bank 0 reads the header or tag of a cell that the bench sent. The
    // reading cell finds its own slot as received, and an earlier management cell's slot holds that cell's reply,
    // which is written over it after the last command.
    function bit slot_words(bit [63:0] bank0, mgmt_cell reader, output cell_words_t w);
      bit [31:0] words[12];
      if (sent_cells.exists(bank0[31:0])) begin
        w = sent_cells[bank0[31:0]];
        return 1;
      end
      if (bank0[63:32] == reader.header) begin
        reader.payload(words);
        w[0] = 32'(MGMT_CONN);
        w[1] = reader.header;
        for (int i = 0; i < 12; i++) w[i + 2] = words[i];
        return 1;
      end
      if (sent_mgmt.exists(bank0[63:32]) && sent_mgmt[bank0[63:32]].done) begin
        w = sent_mgmt[bank0[63:32]].got;
        w[0] = 32'(MGMT_CONN);
        return 1;
      end
      return 0;
    endfunction

    // banks 0 to 7 of one slot, read with slot bit 9 in argument bit 13 by three management cells, each of which
    // reads bank 0 too; banks 0 to 6 must hold a cell that the bench sent or a reply
    task check_slot(int slot, bit high_bits = 0);
      int banks[3][4] = '{'{0, 1, 2, 3}, '{0, 4, 5, 6}, '{0, 7, -1, -1}};
      cell_words_t w;
      for (int part = 0; part < 3; part++) begin
        mgmt_cell m;
        bit [63:0] got;
        m = new_mgmt();
        for (int k = 0; k < 4 && banks[part][k] >= 0; k++)
          m.add(OP_BUF_READ, buf_arg(slot, banks[part][k]) | (high_bits ? above(14) : 22'b0), random_word(), random_word());
        mgmt_quiet(m);
        note_latency(m);
        got = {m.reply_high(0), m.reply_low(0)};
        if (part == 0) slot_tags[slot] = got;
        if (!slot_words(got, m, w)) begin
          fail($sformatf("slot %0d holds no cell that was sent: bank 0 %016h", slot, got));
          return;
        end
        for (int k = 0; k < 4 && banks[part][k] >= 0 && banks[part][k] < 7; k++)
          if ({m.reply_high(k), m.reply_low(k)} != bank_word(w, banks[part][k]))
            fail($sformatf("slot %0d bank %0d: %016h, expected %016h of the cell with header %08h", slot, banks[part][k],
                           {m.reply_high(k), m.reply_low(k)}, bank_word(w, banks[part][k]), w[1]));
      end
    endtask

    // every slot in use at once: 1,021 cells of an open frame, a cell of 40 copies held behind a stopped egress,
    // and two management cells. The first one's reply waits behind the copies, so the second, sent once the first
    // has read the free count, takes the last slot.
    task test_fill();
      mgmt_cell m;
      mgmt_cell first;
      mgmt_cell second;
      ingress_cell unstored;
      record_cells = 1;

      // a management command as the first cell after the core reset (N1)
      m = new_mgmt();
      m.add(OP_FREE_READ, above(0), random_word(), random_word());
      m.add(OP_CNT_READ, 22'(CNT_CELLS_ACCEPTED), random_word(), random_word());
      m.add(OP_CONN_READ, 22'(70), random_word(), random_word());
      m.add(OP_CTRL_READ, above(0), random_word(), random_word());
      m.quiet = 1;
      mgmt(m);
      if (free_of(m, 0) != IDLE_FREE_SEEN || m.reply_low(1) != 1)
        fail($sformatf("first management cell after reset: %0d free slots, %0d cells accepted", free_of(m, 0), m.reply_low(1)));

      write_leaves(806, 40);
      setup_replicate(123, 806, 40);
      setup_replicate(124, 806, 2);
      write_queue(10, queue_header(10));
      write_queue(11, queue_header(11));
      setup_merge(70, 10);
      setup_merge(71, 11);
      batch_flush();
      wait_idle();

      // one short of full: 1,021 cells in one open frame, and a new frame that meets early discard at 3 free slots
      hold_frame(70, SLOTS - 3);
      m = new_mgmt();
      m.add(OP_FREE_READ, above(0), random_word(), random_word());
      m.add(OP_CONN_READ, 22'(70), random_word(), random_word());
      mgmt_quiet(m);
      if (free_of(m, 0) != 2) fail($sformatf("free slots with %0d cells held and a management cell: %0d, expected 2", SLOTS - 3, free_of(m, 0)));
      if (m.reply_high(1)[31:22] != 10'(SLOTS - 3)) fail($sformatf("open frame of %0d cells reads %0d cells", SLOTS - 3, m.reply_high(1)[31:22]));
      send_user(71, 0, FATE_EARLY_DISCARD);
      send_user(71, 1);
      wait_idle();

      // full: a cell of 40 copies held behind a stopped egress leaves two free slots, too few for a user cell,
      // and two management cells take the last two
      egr_mode = 3;
      wait_cycles(40);
      send_user(123, 0);
      drain_ingress();
      wait_ing(400);
      send_user(123, 1, FATE_NO_SLOT);
      send_user(71, 1, FATE_NO_SLOT);
      drain_ingress();
      wait_ing(200);
      first = new_mgmt();
      first.add(OP_FREE_READ, above(0), random_word(), random_word());
      for (int k = 0; k < 3; k++) first.add(OP_BUF_READ, buf_arg(SLOTS - 1, k), random_word(), random_word());
      first.loose[0] = 1;
      second = new_mgmt();
      second.add(OP_FREE_READ, above(0), random_word(), random_word());
      second.add(OP_CNT_READ, 22'(CNT_DROP_NO_SLOT), random_word(), random_word());
      second.loose[0] = 1;
      mgmt_send(first);
      drain_ingress();
      wait_cycles(200);
      mgmt_send(second);
      send_user(123, 0, FATE_NO_SLOT);
      drain_ingress();
      wait_cycles(200);

      // a management cell that finds no slot is dropped, counted and not answered
      unstored = new();
      unstored.w[0] = (random_word() & 32'hFFFF_FE00) | 32'(MGMT_CONN);
      for (int i = 1; i < 14; i++) unstored.w[i] = random_word();
      unstored.w[2] = {4'(OP_CTRL_READ), 6'b0, 22'(random_word())};
      push(unstored);
      drain_ingress();
      model.count(CNT_DROP_NO_SLOT);
      wait_ing(200);
      egr_mode = 2;
      mgmt_wait(first);
      mgmt_wait(second);
      wait_idle();
      note_latency(first);
      if (free_of(first, 0) != 1)
        fail($sformatf("free slots with %0d slots in use and a management cell: %0d, expected 1", SLOTS - 2, free_of(first, 0)));
      if (free_of(second, 0) != 0)
        fail($sformatf("free slots with every slot in use: %0d, expected 0", free_of(second, 0)));

      // slot bit 9 in argument bit 13, and slots below 512 as in release 2.3
      check_slot(SLOTS - 1);
      check_slot(SLOTS / 2 - 1);
      check_slot(SLOTS / 2, 1);
      check_slot(0);
      check_slot(SLOTS - 2, 1);
      if (slot_tags[SLOTS - 1] == slot_tags[SLOTS / 2 - 1] || slot_tags[SLOTS / 2] == slot_tags[0])
        fail("slots 1023 and 511, or 512 and 0, hold the same cell");

      // the 1,022-cell frame is queued behind two copies that fill the stopped egress FIFO, and leaves whole; the
      // first cell after the drain is a management cell (N1). The scheduler may take two cells of the queue ahead
      // of the FIFO's room, so the count read is 1,020 to 1,022.
      egr_mode = 3;
      wait_cycles(40);
      send_user(124, 0);
      drain_ingress();
      wait_ing(200);
      send_user(70, 1);
      drain_ingress();
      wait_ing(200);
      m = new_mgmt();
      m.add(OP_MQ_READ, 22'(10), random_word(), random_word());
      mgmt_send(m);
      drain_ingress();
      wait_ing(200);
      egr_mode = 2;
      mgmt_wait(m);
      wait_idle(2_000_000);
      if (m.reply_high(0)[9:0] > 10'(SLOTS - 2) || m.reply_high(0)[9:0] < 10'(SLOTS - 4) || m.reply_high(0)[17])
        fail($sformatf("queue holding a frame of %0d cells reads %08h", SLOTS - 2, m.reply_high(0)));
      check_free_idle();
      send_frame(71, 3);
      wait_idle();
      record_cells = 0;
      sent_cells.delete();
      sent_mgmt.delete();
    endtask

    // frames longer than 511 cells: one at a frame limit of 600, and one a cell over it, read back while open
    task test_merge_long();
      mgmt_cell m;
      write_queue(20, queue_header(20));
      write_queue(21, queue_header(21));
      setup_merge(76, 20);
      setup_merge(77, 21);
      write_ctrl((CTRL_RESET & ~(32'hF << 25)) | (32'd600 << 10));
      batch_flush();
      wait_idle();

      // the 601st cell discards its frame
      hold_frame(77, 600);
      m = new_mgmt();
      m.add(OP_CONN_READ, 22'(77), random_word(), random_word());
      m.add(OP_FREE_READ, above(0), random_word(), random_word());
      mgmt_quiet(m);
      if (m.reply_high(0)[1:0] != 2'b01 || m.reply_high(0)[31:22] != 10'd600)
        fail($sformatf("open frame of 600 cells reads %08h", m.reply_high(0)));
      send_user(77, 0);
      m = new_mgmt();
      m.add(OP_CONN_READ, 22'(77), random_word(), random_word());
      m.add(OP_CNT_READ, 22'(CNT_DROP_DISCARD), random_word(), random_word());
      m.add(OP_CNT_READ, 22'(CNT_FRAMES_DISCARDED), random_word(), random_word());
      mgmt_quiet(m);
      send_user(77, 1);
      wait_idle();
      wait_free(IDLE_FREE_SEEN);

      // the 600th cell ends a frame at the limit
      hold_frame(76, 599);
      m = new_mgmt();
      m.add(OP_CONN_READ, 22'(76), random_word(), random_word());
      m.add(OP_MQ_READ, 22'(20), random_word(), random_word());
      mgmt_quiet(m);
      if (m.reply_high(0)[1:0] != 2'b01 || m.reply_high(0)[31:22] != 10'd599)
        fail($sformatf("open frame of 599 cells reads %08h", m.reply_high(0)));
      send_user(76, 1);
      wait_idle(2_000_000);
      m = new_mgmt();
      m.add(OP_CONN_READ, 22'(76), random_word(), random_word());
      m.add(OP_CONN_READ, 22'(77), random_word(), random_word());
      m.add(OP_CNT_READ, 22'(CNT_FRAMES_MERGED), random_word(), random_word());
      m.add(OP_MQ_READ, 22'(20), random_word(), random_word());
      mgmt_quiet(m);
      send_frame(77, 3);
      wait_idle();
      write_ctrl(CTRL_RESET);
      batch_flush();
    endtask

    // the age walk on an open frame, read back by CONN_READ: bit 33 rises within a visit, a cell clears it, and
    // the frame is discarded at the second visit without a cell
    task test_age_open();
      int cells;
      int reads;
      bit seen_age;
      bit refreshed;
      bit closed;
      longint refresh_cycle;
      write_queue(13, queue_header(13));
      setup_merge(115, 13);
      write_ctrl((CTRL_RESET & ~(32'hF << 25)) | (32'd1 << 25));
      batch_flush();
      wait_idle();

      cells = 3;
      for (int i = 0; i < cells; i++) send_user(115, 0);
      drain_ingress();
      refresh_cycle = pins.core_cycles;
      seen_age = 0;
      refreshed = 0;
      closed = 0;
      for (reads = 0; reads < 60 && !closed; reads++) begin
        mgmt_cell m;
        bit [31:0] state;
        m = new_mgmt();
        m.add(OP_CONN_READ, 22'(115), random_word(), random_word());
        m.loose[0] = 1;
        mgmt(m);
        state = m.reply_high(0);
        if (!state[0]) begin
          closed = 1;
          if (!state[1]) fail($sformatf("aged frame leaves merge state %08h, expected discarding", state));
          if (!seen_age) fail("frame aged without bit 33 seen set while open");
          if (pins.core_cycles - refresh_cycle <= 2048)
            fail($sformatf("frame aged %0d core cycles after its last cell, within one visit", pins.core_cycles - refresh_cycle));
        end else begin
          if (state[31:22] != 10'(cells)) fail($sformatf("open frame of %0d cells reads %08h", cells, state));
          if (state[1]) seen_age = 1;
          else if (seen_age) fail($sformatf("age bit fell without a cell: %08h", state));
          if (!seen_age && pins.core_cycles - refresh_cycle > 2048 + 600)
            fail($sformatf("age bit clear %0d core cycles after the last cell", pins.core_cycles - refresh_cycle));
          if (seen_age && !refreshed) begin
            send_user(115, 0);
            drain_ingress();
            refresh_cycle = pins.core_cycles;
            cells++;
            refreshed = 1;
            seen_age = 0;
          end
        end
        wait_cycles(250);
      end
      if (!closed) fail("open frame not aged");
      if (!refreshed) fail("age bit never seen set");
      model.aged(115);
      send_user(115, 1);
      send_frame(115, 3);
      wait_idle();
      write_ctrl(CTRL_RESET);
      batch_flush();
    endtask

    // each reset alone with more than 512 cells stored and cells on the way, then a management command as the
    // first cell in the first cycle that ing_ready allows
    task test_reset_full();
      mgmt_cell m;
      mgmt_cell first;
      int low;
      write_leaves(600, 4);
      setup_replicate(84, 600, 2);
      write_queue(22, queue_header(22));
      write_queue(23, queue_header(23));
      setup_merge(82, 22);
      setup_merge(83, 23);
      batch_flush();
      wait_idle();

      // rst_n
      hold_frame(82, 400);
      hold_frame(83, 200);
      egr_mode = 1;
      for (int i = 0; i < 12; i++) send_user(84, random_below(2));
      while (ing_queue.size() > 6) @(posedge pins.ing_clk);
      while (!ing_busy) @(posedge pins.ing_clk);
      repeat (5) @(posedge pins.ing_clk);
      #1.9;
      runt_allowed = 1;
      pulse_reset(90);
      ing_queue.delete();
      model.uncertain_counters(16'(1 << CNT_DROP_FRAMING));
      egr_mode = 2;
      m = new_mgmt();
      m.add(OP_FREE_READ, 0, 0, 0);
      m.add(OP_CONN_READ, 22'(82), 0, 0);
      m.add(OP_CNT_READ, 22'(CNT_CELLS_ACCEPTED), 0, 0);
      m.add(OP_MQ_READ, 22'(22), 0, 0);
      m.quiet = 1;
      mgmt(m);
      runt_allowed = 0;
      if (free_of(m, 0) != IDLE_FREE_SEEN || m.reply_high(1) != 0 || m.reply_low(1) != 0 || m.reply_low(2) != 1)
        fail($sformatf("first management cell after rst_n with 600 cells stored: %0d free, entry %08h %08h, %0d accepted",
                       free_of(m, 0), m.reply_high(1), m.reply_low(1), m.reply_low(2)));
      resync_counters();

      // FABRIC_RESET
      write_leaves(600, 4);
      setup_replicate(84, 600, 2);
      write_queue(22, queue_header(22));
      write_queue(23, queue_header(23));
      setup_merge(82, 22);
      setup_merge(83, 23);
      batch_flush();
      wait_idle();
      hold_frame(82, 350);
      hold_frame(83, 250);
      egr_mode = 1;
      runt_allowed = 1;
      model.make_lossy();
      model.lossy_window = 1;
      model.uncertain_counters(16'hFFFF);
      m = new_mgmt();
      m.add(OP_FREE_READ, 0, 0, 0);
      m.add(OP_FABRIC_RESET, above(0), random_word(), random_word());
      m.loose[0] = 1;
      mgmt_send(m);
      for (int i = 0; i < 12; i++) send_user(84, random_below(2));
      low = 0;
      while (low < 12) begin
        @(posedge pins.ing_clk);
        low = pins.ing_ready ? 0 : low + 1;
      end
      ing_queue.delete();
      walk_pending = 1;
      first = new_mgmt();
      first.add(OP_CONN_READ, 22'(82), 0, 0);
      first.add(OP_CONN_READ, 22'(83), 0, 0);
      first.add(OP_CTRL_READ, 0, 0, 0);
      first.add(OP_CONN_READ, 22'(84), 0, 0);
      for (int k = 0; k < 4; k++) first.sure[k] = 1;
      mgmt_send(first);
      mgmt_wait(m, 500_000);
      mgmt_wait(first, 500_000);

      // the ends of frame come after the reply, since a cell right behind the management cell may reach the entry
      // before its read does
      send_user(82, 1);
      send_user(83, 1);
      egr_mode = 2;
      wait_idle();
      runt_allowed = 0;
      if (m.reply_low(0) > 1023 - 600) fail($sformatf("%0d free slots with 600 cells held", m.reply_low(0)));
      resync_counters();
      model.settle(1);
      wait_free(IDLE_FREE_SEEN);
      check_free_idle();
      send_frame(82, 3);
      send_frame(83, 2);
      for (int i = 0; i < 4; i++) send_user(84, 1);
      wait_idle();
    endtask

    task read_sent_lost(output bit [31:0] sent, output bit [31:0] lost);
      mgmt_cell m;
      m = new_mgmt();
      m.add(OP_CNT_READ, 22'(CNT_CELLS_SENT) | above(4), random_word(), random_word());
      m.add(OP_CNT_READ, 22'(CNT_EGRESS_LOST) | above(4), random_word(), random_word());
      m.loose[0] = 1;
      m.loose[1] = 1;
      m.quiet = 1;
      mgmt(m);
      sent = m.reply_low(0);
      lost = m.reply_low(1);
    endtask

    // how far a time lies after another on a circle of the given length
    function automatic real ahead(real from, real to, real circle);
      return (to - from) - circle * $floor((to - from) / circle);
    endfunction

    function automatic real arc_distance(real phase, real start, real length, real circle);
      real beyond;
      beyond = ahead(start, phase, circle);
      if (beyond <= length) return 0;
      return beyond - length < circle - beyond ? beyond - length : circle - beyond;
    endfunction

    // a FABRIC_RESET from 3 to 6 us into the 64 copies of one cell, aimed so that the cut falls after every word of a
    // copy. The count is checked against the copies seen whole, and CELLS_SENT - EGRESS_LOST against every cell seen
    // whole since the last read, its reply included.
    task test_egress_lost();
      int offsets[14] = '{default: 0};
      bit known[14] = '{default: 0};
      real arc_start[14];
      real arc_length[14];
      real core_start;
      real bank_period;
      real opening_phase;
      bit [31:0] sent_before;
      bit [31:0] lost_before;
      int seen_before;
      string covered;
      string missed;
      string needed;
      write_leaves(0, 64);
      setup_replicate(455, 0, 64);
      write_ctrl(0);
      batch_flush();
      wait_idle();
      read_sent_lost(sent_before, lost_before);
      seen_before = model.cells_seen;

      // bank phase
      @(posedge pins.core_clk);
      core_start = $realtime;
      repeat (64) @(posedge pins.core_clk);
      bank_period = 4.0 * ($realtime - core_start) / 64.0;

      for (int round = 0; round < 28; round++) begin
        mgmt_cell reset_cell;
        int copies_before;
        int runts_before;
        int low;
        int whole;
        int cut;
        int target;
        int delay;
        int shift;
        real first_copy;
        real send_phase;
        real best;
        bit [31:0] sent;
        bit [31:0] lost;

        copies_before = model.copies_seen;
        send_user(455, random_below(2));
        while (model.copies_seen == copies_before) @(posedge pins.ing_clk);
        first_copy = $realtime;

        // the reset command starts on the core's four-cycle bank phase, so a delay of n words cuts a copy after
        // n + shift words, with a shift set by the bank phase of the send alone. Each round aims at the offset reached
        // least, with the delay whose phase lies nearest the phases that gave the shift it needs; the second half
        // starts afresh half a bank period away from the first.
        if (round == 14) known = '{default: 0};
        target = 1;
        for (int i = 2; i < 15; i++) if (offsets[i % 14] < offsets[target]) target = i % 14;
        delay = 286;
        best = -1;
        for (int d = 286; d < 286 + 14 * 24; d++) begin
          int need;
          real phase;
          real distance;
          bit taken;
          phase = ahead(core_start, first_copy + 10.0 * d, bank_period);
          need = ((target - d) % 14 + 14) % 14;
          if (round == 14) begin
            distance = arc_distance(phase, opening_phase + bank_period / 2.0, 0, bank_period);
          end else begin
            if (!known[need]) continue;
            taken = 0;
            foreach (known[h])
              if (known[h] && h != need && arc_distance(phase, arc_start[h], arc_length[h], bank_period) == 0) taken = 1;
            if (taken) continue;
            distance = arc_distance(phase, arc_start[need], arc_length[need], bank_period);
          end
          if (best < 0 || distance < best) begin
            best = distance;
            delay = d;
          end
        end
        wait_ing(delay);
        send_phase = ahead(core_start, $realtime, bank_period);
        if (round == 0) opening_phase = send_phase;

        // reset cell
        runt_allowed = 1;
        runts_before = runts;
        model.make_lossy();
        model.lossy_window = 1;
        model.uncertain_counters(16'hFFFF);
        reset_cell = new_mgmt();
        reset_cell.add(OP_FABRIC_RESET, above(0), random_word(), random_word());
        mgmt_send(reset_cell);
        low = 0;
        while (low < 12) begin
          @(posedge pins.ing_clk);
          low = pins.ing_ready ? 0 : low + 1;
        end
        walk_pending = 1;
        mgmt_wait(reset_cell, 500_000);
        wait_idle();
        runt_allowed = 0;

        // counts against the cells seen
        read_sent_lost(sent, lost);
        whole = model.copies_seen - copies_before;
        cut = runts == runts_before ? 0 : runt_words;
        offsets[cut]++;
        $display("egress_lost round %0d: delay %0d, phase %0.3f ns, aimed after %0d, cut after %0d words, %0d copies whole, EGRESS_LOST +%0d, CELLS_SENT +%0d",
                 round, delay, send_phase, target, cut, whole, lost - lost_before, sent - sent_before);
        if (runts - runts_before > 1) fail($sformatf("%0d egress cells cut by one fabric reset", runts - runts_before));
        if (lost - lost_before != 32'(64 - whole))
          fail($sformatf("EGRESS_LOST +%0d over a fabric reset, %0d of 64 copies seen whole, one cut after %0d words",
                         lost - lost_before, whole, cut));
        if ((sent - sent_before) - (lost - lost_before) != 32'(model.cells_seen - seen_before))
          fail($sformatf("CELLS_SENT +%0d and EGRESS_LOST +%0d over a fabric reset, with %0d cells seen whole",
                         sent - sent_before, lost - lost_before, model.cells_seen - seen_before));
        sent_before = sent;
        lost_before = lost;
        seen_before = model.cells_seen;

        // arc of the shift
        shift = ((cut - delay) % 14 + 14) % 14;
        if (!known[shift]) begin
          known[shift] = 1;
          arc_start[shift] = send_phase;
          arc_length[shift] = 0;
        end else if (arc_distance(send_phase, arc_start[shift], arc_length[shift], bank_period) > 0) begin
          real forward;
          real backward;
          forward = ahead(arc_start[shift], send_phase, bank_period);
          backward = arc_length[shift] + ahead(send_phase, arc_start[shift], bank_period);
          if (forward <= backward) begin
            arc_length[shift] = forward;
          end else begin
            arc_start[shift] = send_phase;
            arc_length[shift] = backward;
          end
        end
      end

      // offsets reached
      covered = "";
      missed = "";
      needed = "";
      foreach (offsets[i])
        if (offsets[i] > 0) covered = {covered, $sformatf(" %0d", i)};
        else missed = {missed, $sformatf(" %0d", i)};
      for (int i = 1; i < 14; i++) if (offsets[i] == 0) needed = {needed, $sformatf(" %0d", i)};
      $display("egress_lost: cut after words%s; not reached:%s", covered, missed == "" ? " none" : missed);
      if (needed != "") fail($sformatf("no fabric reset cut a copy after words%s", needed));
      resync_counters();
      model.settle(1);
    endtask

    // rst_n in the core cycles after a management cell of four leaf writes, a cycle later at each trial, so that
    // across the trials it falls while the leaf tables are written. Every other leaf keeps its word, and the cell's
    // leaves hold their new words up to the one under way and their old ones after it.
    task test_leaf_reset();
      localparam int TRIALS = 8;
      localparam int FIRST_EDGE = 28;
      bit [31:0] leaves[1024];
      bit [31:0] fresh[4];
      bit written[4];
      mgmt_cell reads[$];
      mgmt_cell burst;
      int first;
      int edges;
      real lead;
      int count;
      int partial;

      for (int number = 0; number < 1024; number++) begin
        leaves[number] = random_word();
        batch_add(OP_LEAF_WRITE, 22'(number) | above(10), random_word(), leaves[number]);
      end
      batch_flush();
      wait_idle();

      partial = 0;
      for (int trial = 0; trial < TRIALS; trial++) begin
        // four neighbours, two in each table
        first = (trial * 331 + 5) % 1021;
        edges = FIRST_EDGE + trial;
        lead = pins.core_period * (0.05 + 0.05 * (trial % 4));
        burst = new_mgmt();
        for (int k = 0; k < 4; k++) begin
          fresh[k] = random_word() ^ leaves[first + k];
          burst.add(OP_LEAF_WRITE, 22'(first + k) | above(10), random_word(), fresh[k]);
        end
        runt_allowed = 1;
        mgmt_send(burst);
        drain_ingress();
        place_reset(edges, lead, 40);
        ing_queue.delete();
        egr_mode = 2;
        while (pins.ing_ready !== 1'b1) @(posedge pins.ing_clk);
        wait_cycles(4);

        // every leaf read back
        reads.delete();
        for (int group = 0; group < 256; group++) begin
          mgmt_cell m;
          m = new_mgmt();
          for (int k = 0; k < 4; k++) begin
            m.add(OP_LEAF_READ, 22'(group * 4 + k) | above(10), random_word(), random_word());
            m.loose[k] = 1;
          end
          mgmt_send(m);
          reads.push_back(m);
        end
        foreach (reads[group]) mgmt_wait(reads[group], 500_000);
        runt_allowed = 0;

        count = 0;
        foreach (reads[group]) begin
          for (int k = 0; k < 4; k++) begin
            int number;
            bit [31:0] word;
            number = group * 4 + k;
            word = reads[group].reply_low(k);
            if (number >= first && number < first + 4) begin
              written[number - first] = word == fresh[number - first];
              if (written[number - first]) count++;
              else if (word != leaves[number])
                fail($sformatf("leaf %0d after rst_n %0d core edges after its write's cell: %08h, neither old %08h nor new %08h",
                               number, edges, word, leaves[number], fresh[number - first]));
            end else if (word != leaves[number]) begin
              fail($sformatf("leaf %0d after rst_n %0d core edges after the cell writing leaves %0d to %0d: %08h, expected %08h",
                             number, edges, first, first + 3, word, leaves[number]));
            end
            leaves[number] = word;
            model.leaf[number] = word;
          end
        end
        for (int k = 1; k < 4; k++)
          if (written[k] && !written[k - 1])
            fail($sformatf("leaf %0d took its new word after rst_n, but leaf %0d, written before it, kept its old one",
                           first + k, first + k - 1));
        if (count > 0 && count < 4) partial++;
        $display("leaf_reset: rst_n after %0d core edges, %.3f ns before the next, %0d of 4 leaves written",
                 edges, lead, count);
      end

      // the sweep must have cut a cell's writes at least once
      if (partial == 0) fail("leaf_reset: no rst_n fell between the first and the last leaf write of its cell");
    endtask

    // rst_n placed by a wrapper a lead before one edge of one of a cell's four leaf writes. Only the wrapper sees
    // the edges, so without it no rst_n falls and the trial fails at its time limit.
    task test_leaf_take();
      localparam int TRIALS = 26;
      localparam int PLACED = 24;
      localparam real PLACE_LIMIT = 20_000;
      bit [31:0] leaves[1024];
      bit [31:0] fresh[4];
      int numbers[4];
      bit written[4];
      string points[3] = '{"load", "take", "write"};
      mgmt_cell reads[$];
      mgmt_cell burst;
      int trials;
      int command;
      int point;
      real lead;
      realtime start;
      int count;
      string named;

      trials = TRIALS;
      void'($value$plusargs("take_trials=%d", trials));

      for (int number = 0; number < 1024; number++) begin
        leaves[number] = random_word();
        batch_add(OP_LEAF_WRITE, 22'(number) | above(10), random_word(), leaves[number]);
      end
      batch_flush();
      wait_idle();

      for (int trial = 0; trial < trials; trial++) begin
        deadline = $realtime + 1_000_000;
        command = trial % 4;
        point = trial < PLACED ? (trial / 4) % 3 : 1;
        lead = trial < PLACED ? 0.05 : 1.0;

        // four other leaves each trial, alternating between the tables
        for (int k = 0; k < 4; k++) begin
          bit taken;
          do begin
            numbers[k] = random_below(512) * 2 + (k + trial) % 2;
            taken = 0;
            for (int j = 0; j < k; j++) if (numbers[j] == numbers[k]) taken = 1;
          end while (taken);
        end
        named = $sformatf("%0d, %0d, %0d and %0d", numbers[0], numbers[1], numbers[2], numbers[3]);

        burst = new_mgmt();
        for (int k = 0; k < 4; k++) begin
          fresh[k] = random_word() | 32'h1;
          fresh[k] ^= leaves[numbers[k]];
          burst.add(OP_LEAF_WRITE, 22'(numbers[k]) | above(10), random_word(), fresh[k]);
        end
        pins.take_leaf = numbers[command];
        pins.take_point = point;
        pins.take_lead = lead;
        pins.take_armed = 1;
        runt_allowed = 1;
        mgmt_send(burst);

        start = $realtime;
        while (pins.rst_n !== 1'b0) begin
          @(posedge pins.ing_clk);
          if ($realtime - start > PLACE_LIMIT) begin
            fail($sformatf("leaf_take: no rst_n placed within %0.0f ns of the cell of trial %0d", PLACE_LIMIT, trial));
            finish_run();
          end
        end
        pins.take_armed = 0;
        pulse_reset(40);
        ing_queue.delete();
        egr_mode = 2;
        while (pins.ing_ready !== 1'b1) @(posedge pins.ing_clk);
        wait_cycles(4);

        // every leaf read back
        reads.delete();
        for (int group = 0; group < 256; group++) begin
          mgmt_cell m;
          m = new_mgmt();
          for (int k = 0; k < 4; k++) begin
            m.add(OP_LEAF_READ, 22'(group * 4 + k) | above(10), random_word(), random_word());
            m.loose[k] = 1;
          end
          mgmt_send(m);
          reads.push_back(m);
        end
        foreach (reads[group]) mgmt_wait(reads[group], 500_000);
        runt_allowed = 0;

        count = 0;
        written = '{default: 0};
        foreach (reads[group]) begin
          for (int k = 0; k < 4; k++) begin
            int number;
            int slot;
            bit [31:0] word;
            number = group * 4 + k;
            word = reads[group].reply_low(k);
            slot = -1;
            for (int j = 0; j < 4; j++) if (numbers[j] == number) slot = j;
            if (slot >= 0) begin
              written[slot] = word == fresh[slot];
              if (written[slot]) count++;
              else if (word != leaves[number])
                fail($sformatf("leaf_take: trial %0d, leaf %0d holds %08h, neither its old %08h nor its new %08h",
                               trial, number, word, leaves[number], fresh[slot]));
            end else if (word != leaves[number]) begin
              fail($sformatf("leaf_take: trial %0d, leaf %0d holds %08h, not its old %08h, and is not named by its cell (leaves %s)",
                             trial, number, word, leaves[number], named));
            end
            leaves[number] = word;
            model.leaf[number] = word;
          end
        end
        for (int k = 1; k < 4; k++)
          if (written[k] && !written[k - 1])
            fail($sformatf("leaf_take: trial %0d, leaf %0d took its new word, but leaf %0d, written before it, kept its old one",
                           trial, numbers[k], numbers[k - 1]));
        $display("leaf_take: trial %0d, command %0d, %s edge, lead %.3f ns, %0d of 4 leaves new", trial, command,
                 points[point], lead, count);
      end
    endtask

    // rst_n pulses shorter than a core cycle, swept over the leaf reads of an 8-leaf cell. At both periods the walker
    // reads the cell's first leaf 12 or 13 core edges after its last ingress word, one leaf an edge, and the sweep
    // runs from three edges before the first read to three after the last. The last trial lands on the second read
    // again, so that the burst after it runs on whatever state such a pulse leaves.
    task test_reset_short();
      localparam int READ_EDGE = 12;
      localparam int FIRST_EDGE = READ_EDGE - 3;
      localparam int EDGES = 14;
      localparam int TRIALS = 3 * EDGES + 1;
      real delays[3];
      real delay;
      real width;
      int edges;
      int seen_cells;
      int seen_copies;
      int seen_merged;
      string named;

      width = pins.core_period * 0.4;
      delays = '{pins.core_period * 0.05, pins.core_period * 0.17, pins.core_period * 0.29};

      write_leaves(400, 64);
      setup_replicate(130, 400, 8);
      setup_replicate(131, 400, 64);
      batch_flush();
      wait_idle();

      for (int trial = 0; trial < TRIALS; trial++) begin
        edges = trial < 3 * EDGES ? FIRST_EDGE + trial % EDGES : READ_EDGE + 1;
        delay = delays[trial < 3 * EDGES ? trial / EDGES : 1];
        named = $sformatf("trial %0d, rst_n %0d core edges after the cell, %.2f ns after the edge", trial, edges, delay);

        send_user(130, random_below(2));
        drain_ingress();
        runt_allowed = 1;
        short_reset(edges, delay, width);
        seen_cells = model.cells_seen;

        // nothing leaves up to the end of the table walk
        while (pins.ing_ready !== 1'b1) @(posedge pins.ing_clk);
        wait_cycles(4);
        if (model.cells_seen != seen_cells || monitor_count != 0)
          fail($sformatf("reset_short: %s: egress cells after the pulse, before any new cell was sent: %0d", named,
                         model.cells_seen - seen_cells + int'(monitor_count != 0)));

        // connections again, leaves kept
        seen_copies = model.copies_seen;
        seen_merged = model.merged_seen;
        setup_replicate(130, 400, 8);
        setup_replicate(131, 400, 64);
        batch_flush();
        runt_allowed = 0;
        if (model.copies_seen != seen_copies || model.merged_seen != seen_merged)
          fail($sformatf("reset_short: %s: copies and merged cells among the replies after the pulse: %0d and %0d", named,
                         model.copies_seen - seen_copies, model.merged_seen - seen_merged));
        $display("reset_short: %s, low for %.2f ns", named, width);
      end

      // copies of the 64-leaf connection with egr_ready pausing
      egr_mode = 1;
      for (int i = 0; i < 6; i++) send_user(131, random_below(2));
      wait_idle(2_000_000);
      egr_mode = 2;
    endtask

    task run_one(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "commands": test_commands();
        "replicate": test_replicate();
        "merge": test_merge();
        "backpressure": test_backpressure();
        "exhaust": test_exhaust();
        "reset": test_reset();
        "leaf_reset": test_leaf_reset();
        "leaf_take": test_leaf_take();
        "fabric": test_fabric();
        "age": test_age();
        "links": test_links();
        "lookup": test_lookup();
        "marking_edge": test_marking_edge();
        "marking_write": test_marking_write();
        "marking_reset": test_marking_reset();
        "marking_fabric": test_marking_fabric();
        "queue_reads": test_queue_reads();
        "backlog": test_backlog();
        "headers": test_headers();
        "counts": test_counts();
        "shift_phase": test_shift_phase();
        "overflow": test_overflow();
        "header_writes": test_header_writes();
        "clp_discard": test_clp_discard();
        "clp_reset": test_clp_reset();
        "fill": test_fill();
        "merge_long": test_merge_long();
        "age_open": test_age_open();
        "reset_full": test_reset_full();
        "reset_short": test_reset_short();
        "egress_lost": test_egress_lost();
        default: fail({"unknown test ", name});
      endcase
    endtask

    // the end of every test: all expected cells out, free slots and counters as the model has them
    task close_test();
      wait_idle(1_000_000, 300);
      check_free_idle();
      check_counters();
      model.settle();
      if (model.outstanding() != 0) model.report_missing();
      $display("marking: %0d cells judged exactly, %0d either way, %0d marked", model.marks_exact, model.marks_free,
               model.marks_set);
    endtask

    // tests named in a list run in turn, each from a chip reset; NAME:marking runs a test with the enable
    // forced into every control write
    task run_test(string list);
      string names[$];
      int from;
      from = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i < list.len() && list[i] != ",") continue;
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
      foreach (names[i]) begin
        string name;
        bit marking;
        name = names[i];
        marking = name.len() > 8 && name.substr(name.len() - 8, name.len() - 1) == ":marking";
        if (marking) name = name.substr(0, name.len() - 9);
        if (i > 0) begin
          pulse_reset(40);
          egr_mode = 2;
          ing_gap_max = 0;
          ing_late = 0;
          walk_pending = 0;
          while (pins.ing_ready !== 1'b1) @(posedge pins.ing_clk);
          wait_cycles(4);
        end
        if (marking) $display("test %s with marking enabled", name);
        else $display("test %s", name);
        deadline = $realtime + 3_000_000;
        ctrl_force = marking ? CTRL_MARKING : 32'h0;
        figures = !marking;
        if (marking) begin
          write_ctrl(CTRL_RESET);
          batch_flush();
        end
        run_one(name);
        close_test();
      end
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
  // the pin powers up high and falls at 0.5 ns, before the first clock edge: a flop's asynchronous reset acts on the
  // falling edge, so a pin that starts low would leave every flop behind a reset synchronizer unknown until its
  // first clock edge
  logic rst_n = 1;
  initial #0.5 rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;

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
    .scan_en(scan_en),
    .test_mode(test_mode)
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

  // rst_n and the mode pins are driven here, off the clock edges, because a class cannot wake the design's processes
  // through an interface
  assign pins.rst_n = rst_n;

  bit pulse_low = 0;

  initial forever begin
    @(posedge ing_clk);
    #1.7;
    if (rst_n == pins.reset_request && !pulse_low) rst_n = !pins.reset_request;
    if (test_mode != pins.shift_request) begin
      test_mode = pins.shift_request;
      scan_en = pins.shift_request;
    end
  end

  // placed falls of rst_n
  initial forever begin
    @(posedge core_clk);
    if (pins.reset_edges > 0) begin
      pins.reset_edges--;
      if (pins.reset_edges == 0) begin
        #(pins.core_period - pins.reset_lead);
        pins.reset_request = 1;
        rst_n = 0;
      end
    end
  end

  // short pulses of rst_n
  initial forever begin
    @(posedge core_clk);
    if (pins.pulse_edges > 0) begin
      pins.pulse_edges--;
      if (pins.pulse_edges == 0) begin
        #(pins.pulse_delay);
        pulse_low = 1;
        rst_n = 0;
        #(pins.pulse_width);
        rst_n = 1;
        pulse_low = 0;
        pins.pulses++;
      end
    end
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
    if (env.ing_force) return 1;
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
      if (words_after_fall > 17 && !env.ing_force) fail("bench fabric sent more than 17 words after ing_ready fell");
    end
  endtask

  task automatic send_cell(ingress_cell item);
    int epoch;
    epoch = env.reset_epoch;
    if (env.walk_pending) begin
      env.model.fabric_walk();
      env.walk_pending = 0;
    end
    env.model.cell_start = $realtime;
    env.model.receiving = 1;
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
    env.model.receiving = 0;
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

  // in shift mode egr_clk is core_clk inverted, as it is fab_clk inverted in func mode
  always @(posedge egr_clk)
    if (started && env.shift_phase && env.shift_steady && core_clk !== 1'b0)
      fail("egr_clk rose in shift mode while core_clk was high");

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
    env.runt_words = env.monitor_count;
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
    env.finish_run();
  end

endmodule
