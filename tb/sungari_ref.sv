`timescale 1ns/1ps

package sungari_ref_pkg;

  localparam int MQ_COUNT = 32;
  localparam int MGMT_CONN = 511;
  localparam int CONNS = 512;
  localparam int SLOTS = 1024;

  // opcodes
  localparam int OP_NOP = 0;
  localparam int OP_CONN_READ = 1;
  localparam int OP_CONN_WRITE = 2;
  localparam int OP_LEAF_READ = 3;
  localparam int OP_LEAF_WRITE = 4;
  localparam int OP_MQ_READ = 5;
  localparam int OP_MQ_WRITE = 6;
  localparam int OP_CNT_READ = 7;
  localparam int OP_CTRL_READ = 8;
  localparam int OP_CTRL_WRITE = 9;
  localparam int OP_BUF_READ = 10;
  localparam int OP_FABRIC_RESET = 11;
  localparam int OP_FREE_READ = 12;

  // counters
  localparam int CNT_CELLS_ACCEPTED = 0;
  localparam int CNT_DROP_DISABLED = 1;
  localparam int CNT_DROP_FRAMING = 2;
  localparam int CNT_DROP_NO_SLOT = 3;
  localparam int CNT_DROP_DISCARD = 4;
  localparam int CNT_DROP_NO_LEAF = 5;
  localparam int CNT_FRAMES_DISCARDED = 6;
  localparam int CNT_FRAMES_AGED = 7;
  localparam int CNT_FRAMES_MERGED = 8;
  localparam int CNT_CELLS_SENT = 9;
  localparam int CNT_MGMT_CELLS = 10;
  localparam int CNT_EGRESS_LOST = 11;
  localparam int CNT_CELLS_MARKED = 12;
  localparam int COUNTERS = 13;

  // connection types
  localparam int TYPE_DISABLED = 0;
  localparam int TYPE_REPLICATE = 1;
  localparam int TYPE_MERGE = 2;

  localparam bit [31:0] CTRL_RESET = (32'd8 << 25) | 32'd32;
  localparam bit [31:0] CTRL_MARKING = 32'h2000_0000;
  localparam bit [31:0] CTRL_CLP_DISCARD = 32'h4000_0000;
  localparam bit [31:0] CTRL_STORED = 32'h7FFF_FFFF;
  localparam int BUF_LATENCY = 4;

  // a management cell holds its own slot while it runs, so an idle chip reports one slot fewer
  localparam int IDLE_FREE_SEEN = SLOTS - 1;

  // outcome of an ingress cell that the bench, not the model, decides. FATE_EARLY_DISCARD is a cell that finds fewer
  // free slots than the early-discard threshold, which drops the first cell of a frame and, with CLP-1 discard
  // enabled, a CLP-1 replicate cell
  localparam int FATE_AUTO = 0;
  localparam int FATE_NO_SLOT = 1;
  localparam int FATE_EARLY_DISCARD = 2;
  localparam int FATE_MAYBE = 3;

  int errors = 0;
  int error_limit = 30;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit) $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic bit [31:0] config_word(int kind, int base, int count, int queue);
    return {2'b00, 7'(queue), 11'(count), 10'(base), 2'(kind)};
  endfunction

  function automatic bit [31:0] leaf_word(int port, int vpi, int vci);
    return {4'(port), 12'(vpi), 16'(vci)};
  endfunction

  function automatic bit is_eof(bit [31:0] header);
    return header[3] == 1'b0 && header[1] == 1'b1;
  endfunction

  function automatic string show_cell(bit [31:0] w[14]);
    string text;
    text = $sformatf("%08h %08h |", w[0], w[1]);
    for (int i = 2; i < 14; i++) text = {text, $sformatf(" %08h", w[i])};
    return text;
  endfunction

  typedef class mgmt_cell;
  typedef class slot_hold;

  class ingress_cell;
    bit [31:0] w[14];
    mgmt_cell request;
    int words = 14;
    int gap[15];
    int orphans;
    int fate;
    int lead;
    int alt_queue = -1;
    slot_hold hold;

    function int conn();
      return int'(w[0][8:0]);
    endfunction
  endclass

  class mgmt_cell;
    bit [31:0] header;
    bit [31:0] cmd[4];
    bit [31:0] hi[4];
    bit [31:0] lo[4];
    int count;
    bit [31:0] expect_word[12];
    bit [31:0] expect_mask[12];
    bit [3:0] expect_port;
    bit [31:0] got[14];
    bit quiet;
    bit optional;
    bit loose[4];
    bit sure[4];
    bit deferred[4];
    bit done;
    int mq_version[4];
    slot_hold hold;

    function void add(int op, bit [21:0] argument, bit [31:0] data_high, bit [31:0] data_low);
      if (count >= 4) begin
        fail("management cell holds four commands");
        return;
      end
      cmd[count] = {4'(op), 6'b0, argument};
      hi[count] = data_high;
      lo[count] = data_low;
      count++;
    endfunction

    function bit [31:0] reply_cmd(int k);
      return got[2 + 3 * k];
    endfunction

    function bit [31:0] reply_high(int k);
      return got[3 + 3 * k];
    endfunction

    function bit [31:0] reply_low(int k);
      return got[4 + 3 * k];
    endfunction

    function void payload(output bit [31:0] words[12]);
      for (int k = 0; k < 4; k++) begin
        words[3 * k] = cmd[k];
        words[3 * k + 1] = hi[k];
        words[3 * k + 2] = lo[k];
      end
    endfunction
  endclass

  class copy_record;
    int id;
    int conn;
    bit [31:0] w[14];
    int leaves[$];
    bit [31:0] words[$];
    int next;
    bit lossy;
    bit dead;
    slot_hold hold;
  endclass

  class frame_record;
    int id;
    int conn;
    int queue;
    ingress_cell cells[$];
    int next;
    bit maybe;
    bit lossy;
    bit dead;
    bit started;
    bit [31:0] route;
    int seen;
    int alt_queue = -1;
    bit judged;
  endclass

  // a buffer slot, with the times at the pins that bound when it was held
  class slot_hold;
    realtime start_time;
    realtime end_time;
    bit stored;
    bit gone;
    int freed_seq = -1;
    realtime freed_time;
    copy_record copy;
    frame_record frame;
    mgmt_cell request;

    function bit unsure();
      if (copy != null) return copy.lossy;
      if (frame != null) return frame.maybe || frame.lossy;
      if (request != null) return request.optional;
      return 1;
    endfunction
  endclass

  // a control register value, and when it was surely in force
  class ctrl_version;
    bit [31:0] value;
    mgmt_cell request;
    int sure_seq = -1;
    realtime sure_time = -1;
  endclass

  class sungari_model;
    bit [31:0] conn_config[CONNS];
    bit conn_open[CONNS];
    bit conn_discarding[CONNS];
    bit conn_window[CONNS];
    bit conn_unsure[CONNS];
    int conn_cells[CONNS];
    frame_record open_frame[CONNS];
    bit conn_age_clear[CONNS];

    bit [31:0] leaf[1024];
    bit leaf_known[1024];

    bit [31:0] mq_history[MQ_COUNT][$];
    int mq_floor[MQ_COUNT];
    frame_record mq_expect[MQ_COUNT][$];

    bit [31:0] ctrl;
    bit [31:0] counter[16];
    bit counter_exact[16];

    mgmt_cell reply_expect[$];
    copy_record copies[int];
    copy_record active[$];
    int leaf_queue[int][$];
    frame_record frames[int];
    int tag_kind[bit [31:0]];
    int tag_ref[bit [31:0]];
    int tag_index[bit [31:0]];
    int next_id = 1;

    int cells_seen;
    int copies_seen;
    int merged_seen;
    int replies_seen;
    bit lossy_window;

    // slots and control values that a marking decision may have seen
    slot_hold holds[$];
    ctrl_version versions[$];
    realtime cell_start;
    bit receiving;
    int marks_set;
    int marks_exact;
    int marks_free;

    // copies and merged cells still due while the bench knows both kinds wait
    bit turns_checked;
    int turns_due[2];
    int turns_last;
    bit turns_mixed;

    function new();
      for (int i = 0; i < 1024; i++) begin
        leaf[i] = 0;
        leaf_known[i] = 0;
      end
      chip_reset();
    endfunction

    // rst_n: every cell in the chip is lost, leaves are kept
    function void chip_reset();
      for (int c = 0; c < CONNS; c++) begin
        conn_config[c] = 0;
        conn_age_clear[c] = 0;
        conn_open[c] = 0;
        conn_discarding[c] = 0;
        conn_window[c] = 0;
        conn_unsure[c] = 0;
        conn_cells[c] = 0;
        open_frame[c] = null;
      end
      for (int q = 0; q < MQ_COUNT; q++) begin
        mq_history[q].delete();
        mq_history[q].push_back(32'h0);
        mq_floor[q] = 0;
        foreach (mq_expect[q][i]) mq_expect[q][i].dead = 1;
        mq_expect[q].delete();
      end
      ctrl = CTRL_RESET;
      for (int i = 0; i < 16; i++) begin
        counter[i] = 0;
        counter_exact[i] = 1;
      end
      foreach (copies[id]) copies[id].dead = 1;
      foreach (frames[id]) frames[id].dead = 1;
      leaf_queue.delete();
      active.delete();
      reply_expect.delete();
      holds.delete();
      versions.delete();
      begin
        ctrl_version version;
        version = new();
        version.value = CTRL_RESET;
        version.sure_time = $realtime;
        versions.push_back(version);
      end
    endfunction

    function bit [31:0] unique_tag();
      bit [31:0] tag;
      tag = 32'(next_id) * 32'h9E3779B1;
      next_id++;
      return tag;
    endfunction

    function void count(int index, int amount = 1);
      counter[index] += 32'(amount);
    endfunction

    function void uncertain_counters(bit [15:0] which);
      for (int i = 0; i < 16; i++) if (which[i]) counter_exact[i] = 0;
    endfunction

    function void set_counter(int index, bit [31:0] value);
      counter[index] = value;
      counter_exact[index] = 1;
    endfunction

    function int kind_of(int c);
      bit [31:0] entry;
      entry = conn_config[c];
      if (entry[1:0] == TYPE_REPLICATE) return TYPE_REPLICATE;
      if (entry[1:0] == TYPE_MERGE && entry[29:23] < MQ_COUNT) return TYPE_MERGE;
      return TYPE_DISABLED;
    endfunction

    // ingress

    function void ingress(ingress_cell item);
      int c;
      c = item.conn();
      if (item.words < 14) begin
        framing(item);
        return;
      end
      if (c == MGMT_CONN) return;
      case (kind_of(c))
        TYPE_REPLICATE: replicate(item);
        TYPE_MERGE: merge(item);
        default: begin
          count(CNT_DROP_DISABLED);
          dropped();
        end
      endcase
    endfunction

    // a dropped cell discards its frame even when it would have been the first, and only a known
    // end-of-frame header ends the discard at once
    function void framing(ingress_cell item);
      int c;
      bit eof;
      c = item.conn();
      count(CNT_DROP_FRAMING);
      dropped();
      if (c == MGMT_CONN || kind_of(c) != TYPE_MERGE) return;
      if (lossy_window) conn_window[c] = 1;
      eof = item.words >= 2 && is_eof(item.w[1]);
      if (conn_open[c]) discard_open(c);
      else if (!conn_discarding[c]) count(CNT_FRAMES_DISCARDED);
      conn_discarding[c] = !eof;
    endfunction

    function void orphan_run();
      count(CNT_DROP_FRAMING);
    endfunction

    function void discard_open(int c);
      if (open_frame[c] != null) begin
        open_frame[c].dead = 1;
        foreach (open_frame[c].cells[i]) if (open_frame[c].cells[i].hold != null) open_frame[c].cells[i].hold.gone = 1;
      end
      open_frame[c] = null;
      conn_open[c] = 0;
      conn_cells[c] = 0;
      count(CNT_FRAMES_DISCARDED);
    endfunction

    function void replicate(ingress_cell item);
      copy_record record;
      bit [31:0] entry;
      int base;
      int n;
      entry = conn_config[item.conn()];
      base = int'(entry[11:2]);
      n = int'(entry[22:12]);
      if (n > 1024) n = 1024;
      if (n == 0) begin
        count(CNT_DROP_NO_LEAF);
        dropped();
        return;
      end
      if (item.fate == FATE_NO_SLOT) begin
        count(CNT_DROP_NO_SLOT);
        dropped();
        return;
      end
      if (item.fate == FATE_EARLY_DISCARD && (ctrl & CTRL_CLP_DISCARD) != 0 && ctrl[9:0] != 0 && item.w[1][0]) begin
        count(CNT_DROP_DISCARD);
        dropped();
        return;
      end
      record = new();
      record.id = next_id++;
      record.conn = item.conn();
      record.w = item.w;
      record.lossy = item.fate == FATE_MAYBE || lossy_window;
      for (int i = 0; i < n; i++) begin
        int number;
        number = (base + i) % 1024;
        if (!leaf_known[number]) fail($sformatf("bench used leaf %0d before writing it", number));
        record.leaves.push_back(number);
        record.words.push_back(leaf[number]);
        leaf_queue[record.conn * 1024 + number].push_back(record.id);
      end
      record.hold = new_hold(1);
      record.hold.copy = record;
      copies[record.id] = record;
      active.push_back(record);
      tag_kind[item.w[2]] = 1;
      tag_ref[item.w[2]] = record.id;
      if (item.fate != FATE_MAYBE) count(CNT_CELLS_ACCEPTED);
    endfunction

    function void merge(ingress_cell item);
      int c;
      int queue;
      bit eof;
      bit [31:0] limit;
      frame_record frame;
      c = item.conn();
      queue = int'(conn_config[c][29:23]);
      eof = is_eof(item.w[1]);
      limit = {21'b0, ctrl[20:10]};
      if (lossy_window) conn_window[c] = 1;

      // first frame after a fabric reset on a connection whose last cells raced the table walk
      if (conn_unsure[c]) begin
        item.fate = FATE_MAYBE;
        if (eof) conn_unsure[c] = 0;
      end

      if (conn_discarding[c]) begin
        count(CNT_DROP_DISCARD);
        dropped();
        if (eof) conn_discarding[c] = 0;
        return;
      end
      if (item.fate == FATE_NO_SLOT) begin
        count(CNT_DROP_NO_SLOT);
        dropped();
        if (conn_open[c]) discard_open(c);
        else count(CNT_FRAMES_DISCARDED);
        conn_discarding[c] = !eof;
        return;
      end
      if (item.fate == FATE_EARLY_DISCARD && !conn_open[c]) begin
        count(CNT_DROP_DISCARD);
        dropped();
        count(CNT_FRAMES_DISCARDED);
        conn_discarding[c] = !eof;
        return;
      end
      if (conn_open[c] && limit != 0 && conn_cells[c] + 1 > int'(limit)) begin
        count(CNT_DROP_DISCARD);
        dropped();
        discard_open(c);
        conn_discarding[c] = !eof;
        return;
      end
      if (!conn_open[c]) begin
        frame = new();
        frame.id = next_id++;
        frame.conn = c;
        frame.queue = queue;
        frames[frame.id] = frame;
        open_frame[c] = frame;
        conn_open[c] = 1;
        conn_cells[c] = 0;
      end
      frame = open_frame[c];
      if (item.fate == FATE_MAYBE) frame.maybe = 1;
      if (item.alt_queue >= 0) frame.alt_queue = item.alt_queue;
      if (lossy_window) frame.lossy = 1;
      frame.cells.push_back(item);
      item.hold = new_hold(1);
      item.hold.frame = frame;
      tag_kind[item.w[2]] = 2;
      tag_ref[item.w[2]] = frame.id;
      tag_index[item.w[2]] = frame.cells.size() - 1;
      conn_cells[c]++;
      conn_age_clear[c] = ctrl[28:25] == 0;
      if (!frame.maybe) count(CNT_CELLS_ACCEPTED);
      if (eof) begin
        conn_open[c] = 0;
        conn_cells[c] = 0;
        open_frame[c] = null;
        if (frame.alt_queue < 0) mq_expect[frame.queue].push_back(frame);
        if (!frame.maybe) count(CNT_FRAMES_MERGED);
      end
    endfunction

    // an open frame that the bench knows the chip has dropped (age walk)
    function void aged(int c);
      if (!conn_open[c]) fail($sformatf("connection %0d has no open frame to age", c));
      discard_open(c);
      conn_discarding[c] = 1;
      count(CNT_FRAMES_AGED);
    endfunction

    // the fabric reset's table walk, applied before the first cell that follows it
    function void fabric_walk();
      for (int c = 0; c < MGMT_CONN; c++) begin
        if (kind_of(c) != TYPE_MERGE) continue;
        if (conn_open[c]) discard_open(c);
        conn_discarding[c] = 1;

        // a cell still in the pipeline may meet the walk, so the next frame can go either way
        if (conn_window[c]) begin
          conn_discarding[c] = 0;
          conn_unsure[c] = 1;
        end
      end
      foreach (conn_window[c]) conn_window[c] = 0;
      lossy_window = 0;
    endfunction

    // a configuration write whose moment among the cells is unknown, once traffic has stopped
    function void conn_write_settled(int c, bit [31:0] value);
      conn_config[c] = value;
      conn_open[c] = 0;
      conn_cells[c] = 0;
      open_frame[c] = null;
      conn_discarding[c] = 0;
    endfunction

    // expectations in flight may now be lost
    function void make_lossy();
      foreach (copies[id]) copies[id].lossy = 1;
      foreach (frames[id]) frames[id].lossy = 1;
      foreach (reply_expect[i]) reply_expect[i].optional = 1;
    endfunction

    // management

    function void predict(mgmt_cell m, bit [31:0] own[14]);
      bit [31:0] request[12];
      m.payload(request);
      m.hold = new_hold(1);
      m.hold.request = m;
      count(CNT_CELLS_ACCEPTED);
      count(CNT_MGMT_CELLS);
      for (int k = 0; k < 4; k++) begin
        bit [31:0] command;
        bit [31:0] high;
        bit [31:0] low;
        bit [31:0] mask_high;
        bit [31:0] mask_low;
        bit error;
        int latency;
        int op;
        bit [21:0] argument;
        command = m.cmd[k];
        op = int'(command[31:28]);
        argument = command[21:0];
        high = m.hi[k];
        low = m.lo[k];
        mask_high = '1;
        mask_low = '1;
        error = 0;
        latency = 0;
        m.mq_version[k] = -1;
        case (op)
          OP_NOP: ;
          OP_CONN_READ: begin
            int c;
            c = int'(argument[8:0]);
            low = conn_config[c];
            high = merge_state(c, m.quiet || m.sure[k], mask_high);
          end
          OP_CONN_WRITE: begin
            int c;
            c = int'(argument[8:0]);
            if (m.deferred[k]) begin
              low = m.lo[k];
              mask_high = 0;
            end else begin
              conn_write(c, m.lo[k]);
              low = conn_config[c];
              high = merge_state(c, m.quiet || m.sure[k], mask_high);
            end
          end
          OP_LEAF_READ: begin
            int number;
            number = int'(argument[9:0]);
            high = 0;
            low = leaf[number];
            if (!leaf_known[number]) mask_low = 0;
          end
          OP_LEAF_WRITE: begin
            int number;
            number = int'(argument[9:0]);
            leaf[number] = m.lo[k];
            leaf_known[number] = 1;
            high = 0;
          end
          OP_MQ_READ: begin
            int queue;
            queue = int'(argument[6:0]);
            if (queue >= MQ_COUNT) begin
              error = 1;
            end else begin
              low = mq_history[queue][$];
              high = 32'h0002_0000;
              if (!m.quiet && !m.sure[k]) mask_high = 0;
            end
          end
          OP_MQ_WRITE: begin
            int queue;
            queue = int'(argument[6:0]);
            if (queue >= MQ_COUNT) begin
              error = 1;
            end else begin
              mq_history[queue].push_back(m.lo[k]);
              m.mq_version[k] = mq_history[queue].size() - 1;
            end
          end
          OP_CNT_READ: begin
            int index;
            index = int'(argument[3:0]);
            high = 0;
            low = index < COUNTERS ? counter[index] : 32'h0;
            if (index < COUNTERS && !(m.quiet && counter_exact[index])) mask_low = 0;
          end
          OP_CTRL_READ: begin
            high = 0;
            low = ctrl;
          end
          OP_CTRL_WRITE: begin
            ctrl = m.lo[k] & CTRL_STORED;
            if (ctrl[28:25] != 0) foreach (conn_age_clear[c]) conn_age_clear[c] = 0;
            high = 0;
            low = ctrl;
            ctrl_written(m, ctrl);
          end
          OP_BUF_READ: begin
            int bank;
            bank = int'(argument[11:9]);
            latency = BUF_LATENCY;
            if (argument[12]) begin
              case (bank)
                0: begin high = own[1]; low = own[2]; end
                6: begin high = own[13]; low = 32'(MGMT_CONN); end
                7: begin mask_high = 0; mask_low = 0; end
                default: begin high = own[2 * bank + 1]; low = own[2 * bank + 2]; end
              endcase
            end else begin
              mask_high = 0;
              mask_low = 0;
            end
          end
          OP_FABRIC_RESET: ;
          OP_FREE_READ: begin
            bit exact;
            high = 0;
            low = IDLE_FREE_SEEN - open_cells(exact);
            if (!m.quiet || !exact) mask_low = 0;
          end
          default: error = 1;
        endcase
        if (m.loose[k]) begin
          mask_high = 0;
          mask_low = 0;
        end
        m.expect_word[3 * k] = {command[31:28], 1'b1, error, 4'(latency), argument};
        m.expect_word[3 * k + 1] = high;
        m.expect_word[3 * k + 2] = low;
        m.expect_mask[3 * k] = '1;
        m.expect_mask[3 * k + 1] = mask_high;
        m.expect_mask[3 * k + 2] = mask_low;
      end
      m.expect_port = ctrl[24:21];
      reply_expect.push_back(m);
    endfunction

    function bit [31:0] merge_state(int c, bit quiet, output bit [31:0] mask);
      bit [31:0] state;
      state = 0;
      mask = 0;
      if (!quiet) return state;
      state[0] = conn_open[c];
      mask[0] = 1;

      // bit 33 is age while a frame is open, known only while the walk has been off since the last cell
      if (conn_open[c]) begin
        mask[1] = conn_age_clear[c];
        state[31:22] = 10'(conn_cells[c]);
        mask[31:22] = '1;
      end else begin
        state[1] = conn_discarding[c];
        mask[1] = 1;
      end
      return state;
    endfunction

    function void conn_write(int c, bit [31:0] value);
      bit [31:0] old;
      old = conn_config[c];
      conn_config[c] = value;
      if (c == MGMT_CONN) return;
      if (conn_open[c] && (old[1:0] != value[1:0] || old[29:23] != value[29:23])) begin
        discard_open(c);
        conn_discarding[c] = value[1:0] == TYPE_MERGE;
      end
      if (value[1:0] != TYPE_MERGE) conn_discarding[c] = 0;
    endfunction

    // egress

    function void egress(bit [31:0] w[14]);
      bit [1:0] source;
      cells_seen++;
      count(CNT_CELLS_SENT);
      if (w[0][31:6] != 0) fail($sformatf("egress prefix %08h has bits 31:6 set", w[0]));
      source = w[0][5:4];
      if (turns_checked && source < 2) take_turn(int'(source));
      case (source)
        2'd0: copy_out(w);
        2'd1: merged_out(w);
        2'd2: reply_out(w);
        default: fail($sformatf("egress prefix %08h has source 3", w[0]));
      endcase
    endfunction

    function void start_turns(int copies, int merged);
      turns_checked = 1;
      turns_due[0] = copies;
      turns_due[1] = merged;
      turns_last = -1;
      turns_mixed = 0;
    endfunction

    // the first cells may come from the egress FIFO filled before the other kind waited, so the
    // check starts at the first change of kind
    function void take_turn(int source);
      string kind[2];
      kind = '{"copies", "merged cells"};
      if (turns_mixed && source == turns_last && turns_due[1 - source] > 0)
        fail($sformatf("two %s in a row while %0d %s waited", kind[source], turns_due[1 - source], kind[1 - source]));
      if (turns_last >= 0 && source != turns_last) turns_mixed = 1;
      turns_last = source;
      turns_due[source]--;
    endfunction

    function void end_turns();
      if (turns_due[0] != 0 || turns_due[1] != 0)
        fail($sformatf("%0d copies and %0d merged cells of the alternation phase not seen", turns_due[0], turns_due[1]));
      turns_checked = 0;
    endfunction

    function void reply_out(bit [31:0] w[14]);
      mgmt_cell m;
      replies_seen++;
      while (reply_expect.size() > 0 && reply_expect[0].header != w[1] && reply_expect[0].optional)
        void'(reply_expect.pop_front());
      if (reply_expect.size() == 0) begin
        fail($sformatf("reply that no management cell asked for: %s", show_cell(w)));
        return;
      end
      m = reply_expect.pop_front();
      if (m.header != w[1]) begin
        fail($sformatf("reply out of order: header %08h, expected %08h", w[1], m.header));
        return;
      end
      if (w[0][3:0] != m.expect_port) fail($sformatf("reply on port %0d, expected %0d", w[0][3:0], m.expect_port));
      for (int i = 0; i < 12; i++) begin
        if (((w[i + 2] ^ m.expect_word[i]) & m.expect_mask[i]) != 0)
          fail($sformatf("reply %08h command %0d word %0d: %08h, expected %08h (mask %08h)",
                         m.header, i / 3, i % 3, w[i + 2], m.expect_word[i], m.expect_mask[i]));
      end
      for (int k = 0; k < 4; k++) begin
        if (m.mq_version[k] >= 0) begin
          int queue;
          queue = int'(m.cmd[k][6:0]);
          if (mq_floor[queue] < m.mq_version[k]) mq_floor[queue] = m.mq_version[k];
        end
      end
      m.got = w;
      m.done = 1;
      freed(m.hold);
      foreach (versions[i]) if (versions[i].request == m) begin
        versions[i].sure_seq = cells_seen;
        versions[i].sure_time = $realtime;
      end
    endfunction

    function void copy_out(bit [31:0] w[14]);
      copy_record record;
      int id;
      int position;
      bit [31:0] word;
      int key;
      copies_seen++;
      if (!tag_kind.exists(w[2]) || tag_kind[w[2]] != 1) begin
        fail($sformatf("copy that no ingress cell explains: %s", show_cell(w)));
        return;
      end
      id = tag_ref[w[2]];
      record = copies[id];
      if (record.dead) begin
        fail($sformatf("copy of a cell already delivered or lost: %s", show_cell(w)));
        return;
      end
      word = {w[0][3:0], w[1][31:4]};
      position = record.next;
      while (position < record.leaves.size() && record.words[position] != word) begin
        if (!record.lossy) break;
        position++;
      end
      if (position >= record.leaves.size() || record.words[position] != word) begin
        fail($sformatf("copy for leaf word %08h out of leaf order or extra (connection %0d, next leaf %0d): %s",
                       word, record.conn, record.next < record.leaves.size() ? record.leaves[record.next] : -1, show_cell(w)));
        return;
      end
      record.next = position + 1;
      key = record.conn * 1024 + record.leaves[position];
      while (leaf_queue[key].size() > 0 && leaf_queue[key][0] != id) begin
        if (!copies[leaf_queue[key][0]].lossy && !copies[leaf_queue[key][0]].dead) begin
          fail($sformatf("copy for leaf %0d of connection %0d passed an earlier cell's copy", record.leaves[position], record.conn));
          break;
        end
        void'(leaf_queue[key].pop_front());
      end
      if (leaf_queue[key].size() > 0 && leaf_queue[key][0] == id) void'(leaf_queue[key].pop_front());
      check_body(w, record.w, {w[0][3:0], w[1][31:4]}, "copy", record.hold, record.hold);
      if (record.next >= record.leaves.size()) freed(record.hold);
    endfunction

    function void check_body(bit [31:0] w[14], bit [31:0] source[14], bit [31:0] route, string what,
                             slot_hold own, slot_hold ready);
      bit [31:0] header;
      header = {route[27:0], source[1][3:0]};
      if (((w[1] ^ header) & ~32'h4) != 0) fail($sformatf("%s header %08h, expected %08h", what, w[1], header));
      else judge_mark(w[1], source[1][3:0], own, ready, what);
      for (int i = 2; i < 14; i++)
        if (w[i] != source[i]) fail($sformatf("%s payload word %0d: %08h, expected %08h", what, i - 2, w[i], source[i]));
    endfunction

    function void merged_out(bit [31:0] w[14]);
      frame_record frame;
      int id;
      int index;
      int queue;
      bit [31:0] route;
      merged_seen++;
      if (!tag_kind.exists(w[2]) || tag_kind[w[2]] != 2) begin
        fail($sformatf("merged cell that no ingress cell explains: %s", show_cell(w)));
        return;
      end
      id = tag_ref[w[2]];
      index = tag_index[w[2]];
      frame = frames[id];
      queue = frame.queue;
      route = {w[0][3:0], w[1][31:4]};
      if (frame.dead && !frame.maybe) begin
        fail($sformatf("merged cell of a discarded or lost frame (connection %0d, cell %0d): %s", frame.conn, index, show_cell(w)));
        return;
      end
      if (frame.alt_queue >= 0) begin
        either_queue_out(w, frame, index, route);
        return;
      end
      while (mq_expect[queue].size() > 0 && mq_expect[queue][0] != frame) begin
        frame_record ahead;
        ahead = mq_expect[queue][0];
        if (ahead.started && !ahead.lossy) begin
          fail($sformatf("frame of connection %0d interleaved with the unfinished frame of connection %0d on queue %0d",
                         frame.conn, ahead.conn, queue));
          ahead.lossy = 1;
        end else if (!(ahead.maybe || ahead.lossy)) begin
          fail($sformatf("frame of connection %0d left queue %0d ahead of an earlier frame of connection %0d",
                         frame.conn, queue, ahead.conn));
        end
        void'(mq_expect[queue].pop_front());
      end
      if (mq_expect[queue].size() == 0) begin
        fail($sformatf("merged cell of a frame not expected now on queue %0d: %s", queue, show_cell(w)));
        return;
      end
      if (index != frame.next && !(frame.lossy && index > frame.next)) begin
        fail($sformatf("frame of connection %0d: cell %0d left where cell %0d was due", frame.conn, index, frame.next));
        if (index < frame.next) return;
      end
      if (!frame.started) begin
        int version;
        version = -1;
        for (int v = mq_floor[queue]; v < mq_history[queue].size(); v++)
          if (mq_history[queue][v] == route) begin
            version = v;
            break;
          end
        if (version < 0)
          fail($sformatf("frame of connection %0d on queue %0d sent to %08h, expected %08h",
                         frame.conn, queue, route, mq_history[queue][$]));
        else
          mq_floor[queue] = version;
        frame.route = route;
        frame.started = 1;
      end else if (route != frame.route) begin
        fail($sformatf("frame of connection %0d changed VC within the frame: %08h then %08h", frame.conn, frame.route, route));
      end
      check_body(w, frame.cells[index].w, route, "merged cell", frame.cells[index].hold, frame.cells[$].hold);
      freed(frame.cells[index].hold);
      frame.next = index + 1;
      frame.seen++;
      if (frame.next >= frame.cells.size()) void'(mq_expect[queue].pop_front());
    endfunction

    // a frame that may leave on its connection's old or new queue, whole, or not at all
    function void either_queue_out(bit [31:0] w[14], frame_record frame, int index, bit [31:0] route);
      if (!frame.started) begin
        if (route != mq_history[frame.queue][$] && route != mq_history[frame.alt_queue][$])
          fail($sformatf("frame of connection %0d sent to %08h, expected %08h or %08h", frame.conn, route,
                         mq_history[frame.queue][$], mq_history[frame.alt_queue][$]));
        frame.route = route;
        frame.started = 1;
      end else if (route != frame.route) begin
        fail($sformatf("frame of connection %0d changed VC within the frame: %08h then %08h", frame.conn, frame.route, route));
      end
      if (index != frame.next) begin
        fail($sformatf("frame of connection %0d: cell %0d left where cell %0d was due", frame.conn, index, frame.next));
        if (index < frame.next) return;
      end
      check_body(w, frame.cells[index].w, route, "merged cell", frame.cells[index].hold, frame.cells[$].hold);
      freed(frame.cells[index].hold);
      frame.next = index + 1;
      frame.seen++;
    endfunction

    // congestion marking

    function slot_hold new_hold(bit stored);
      slot_hold hold;
      hold = new();
      hold.start_time = cell_start;
      hold.end_time = $realtime;
      hold.stored = stored;
      hold.gone = !stored;
      holds.push_back(hold);
      return hold;
    endfunction

    // a cell that was not stored may still have held a slot while it was received
    function void dropped();
      void'(new_hold(0));
    endfunction

    function void freed(slot_hold hold);
      if (hold == null || hold.freed_seq >= 0) return;
      hold.freed_seq = cells_seen;
      hold.freed_time = $realtime;
      if (cells_seen % 16 == 0 && holds.size() > 64) prune();
    endfunction

    function void prune();
      slot_hold keep[$];
      foreach (holds[i]) if (holds[i].freed_seq < 0 || holds[i].freed_seq >= cells_seen - 1) keep.push_back(holds[i]);
      holds = keep;
    endfunction

    // nothing is in flight, so the slots of dropped, discarded and lost cells are free and every control
    // write has taken effect
    function void idle_point();
      slot_hold keep[$];
      foreach (holds[i]) begin
        slot_hold hold;
        hold = holds[i];
        if (hold.freed_seq >= 0 || hold.gone) continue;
        if (hold.unsure() && !(hold.frame != null && open_frame[hold.frame.conn] == hold.frame)) continue;
        keep.push_back(hold);
      end
      holds = keep;
      foreach (versions[i]) if (versions[i].sure_time < 0) versions[i].sure_time = $realtime;
      while (versions.size() > 1) void'(versions.pop_front());
    endfunction

    function int open_cells(output bit exact);
      int total;
      total = 0;
      exact = 1;
      for (int c = 0; c < CONNS; c++) begin
        if (open_frame[c] == null) continue;
        total += open_frame[c].cells.size();
        if (open_frame[c].maybe || open_frame[c].lossy) exact = 0;
      end
      return total;
    endfunction

    function void ctrl_written(mgmt_cell m, bit [31:0] value);
      ctrl_version version;
      version = new();
      version.value = value;
      version.request = m;
      versions.push_back(version);
    endfunction

    // slots in use at the decision of a leaving cell: the low count takes the stored cells that arrived before
    // the cell could be decided and had not left before it, the high count every cell that may still have held
    // a slot; the cell just ahead of it on the egress bus may not have freed its slot yet
    function void slots_used(slot_hold own, slot_hold ready, output int low, output int high);
      low = 1;
      high = 1 + int'(receiving);
      foreach (holds[i]) begin
        slot_hold hold;
        hold = holds[i];
        if (hold == own) continue;
        if (hold.stored && !hold.gone && hold.freed_seq < 0 && !hold.unsure() && hold.end_time <= ready.end_time) low++;
        if (hold.freed_seq < 0 || (hold.freed_seq >= cells_seen - 1 && hold.freed_time >= ready.start_time)) high++;
      end
    endfunction

    // a control value may be in force unless the next one was surely written before the cell was decided
    function bit version_possible(int i, slot_hold ready);
      ctrl_version next;
      if (i + 1 >= versions.size()) return 1;
      next = versions[i + 1];
      if (next.sure_seq >= 0 && next.sure_seq < cells_seen) return 0;
      if (next.sure_time >= 0 && next.sure_time < ready.start_time) return 0;
      return 1;
    endfunction

    function void judge_mark(bit [31:0] header, bit [3:0] arrived, slot_hold own, slot_hold ready, string what);
      bit may_set;
      bit may_clear;
      bit bounded;
      int low;
      int high;
      if (arrived[3] || arrived[2]) begin
        if (header[2] != arrived[2]) fail($sformatf("%s header %08h: EFCI changed on a cell that arrived with PTI %03b",
                                                    what, header, arrived[3:1]));
        return;
      end
      if (own == null || ready == null) begin
        fail($sformatf("%s header %08h has no slot on record", what, header));
        return;
      end
      low = 0;
      high = 0;
      foreach (versions[i]) begin
        bit [31:0] value;
        int threshold;
        if (!version_possible(i, ready)) continue;
        value = versions[i].value;
        threshold = int'(value[9:0]);
        if (!value[29] || threshold == 0) begin
          may_clear = 1;
        end else if (2 * threshold >= SLOTS) begin
          may_set = 1;
        end else begin
          if (!bounded) slots_used(own, ready, low, high);
          bounded = 1;
          if (SLOTS - high < 2 * threshold) may_set = 1;
          if (SLOTS - low >= 2 * threshold) may_clear = 1;
        end
      end
      if (may_set && may_clear) marks_free++;
      else marks_exact++;
      if (header[2]) begin
        marks_set++;
        count(CNT_CELLS_MARKED);
        if (!may_set) fail($sformatf("%s header %08h marked; free slots %0d to %0d, control %s", what, header,
                                     SLOTS - high, SLOTS - low, show_versions(ready)));
      end else if (!may_clear) begin
        fail($sformatf("%s header %08h not marked; free slots %0d to %0d, control %s", what, header,
                       SLOTS - high, SLOTS - low, show_versions(ready)));
      end
    endfunction

    function string show_versions(slot_hold ready);
      string text;
      text = "";
      foreach (versions[i]) if (version_possible(i, ready)) text = {text, $sformatf(" %08h", versions[i].value)};
      return text;
    endfunction

    // bookkeeping

    function int outstanding();
      int total;
      total = 0;
      foreach (reply_expect[i]) if (!reply_expect[i].optional) total++;
      begin
        copy_record keep[$];
        foreach (active[i]) begin
          if (active[i].dead || active[i].next >= active[i].leaves.size()) continue;
          keep.push_back(active[i]);
          if (!active[i].lossy) total += active[i].leaves.size() - active[i].next;
        end
        active = keep;
      end
      for (int q = 0; q < MQ_COUNT; q++)
        foreach (mq_expect[q][i]) if (!mq_expect[q][i].maybe && !mq_expect[q][i].lossy && !mq_expect[q][i].dead)
          total += mq_expect[q][i].cells.size() - mq_expect[q][i].next;
      return total;
    endfunction

    function void report_missing();
      int shown;
      shown = 0;
      foreach (reply_expect[i]) if (!reply_expect[i].optional)
        fail($sformatf("missing reply to management cell %08h", reply_expect[i].header));
      foreach (copies[id]) if (!copies[id].lossy && !copies[id].dead && copies[id].next < copies[id].leaves.size()) begin
        if (shown++ < 8) fail($sformatf("missing copies of a cell on connection %0d: %0d of %0d sent, next leaf %0d",
                                        copies[id].conn, copies[id].next, copies[id].leaves.size(), copies[id].leaves[copies[id].next]));
      end
      for (int q = 0; q < MQ_COUNT; q++)
        foreach (mq_expect[q][i]) if (!mq_expect[q][i].maybe && !mq_expect[q][i].lossy && !mq_expect[q][i].dead)
          if (shown++ < 16) fail($sformatf("missing frame of connection %0d on queue %0d: %0d of %0d cells sent",
                                           mq_expect[q][i].conn, q, mq_expect[q][i].next, mq_expect[q][i].cells.size()));
    endfunction

    // frames that could be lost must have left whole or not at all, unless egress cells were lost
    function void judge_frames(bit egress_loss);
      foreach (frames[id]) begin
        frame_record frame;
        frame = frames[id];
        if (frame.judged || !(frame.maybe || frame.lossy) || frame.seen == 0) continue;
        if (frame.seen < frame.cells.size() && !(frame.lossy && egress_loss))
          fail($sformatf("frame of connection %0d left in part: %0d of %0d cells", frame.conn, frame.seen, frame.cells.size()));
        frame.judged = 1;
      end
    endfunction

    // drop what has been delivered or may never come
    function void settle(bit egress_loss = 0);
      int done_ids[$];
      judge_frames(egress_loss);
      foreach (copies[id])
        if (copies[id].dead || copies[id].lossy || copies[id].next >= copies[id].leaves.size()) done_ids.push_back(id);
      foreach (done_ids[i]) begin
        copy_record record;
        record = copies[done_ids[i]];
        foreach (record.leaves[j]) begin
          int key;
          key = record.conn * 1024 + record.leaves[j];
          if (leaf_queue.exists(key)) begin
            int keep[$];
            foreach (leaf_queue[key][n]) if (leaf_queue[key][n] != record.id) keep.push_back(leaf_queue[key][n]);
            leaf_queue[key] = keep;
          end
        end
        record.dead = 1;
      end
      for (int q = 0; q < MQ_COUNT; q++) begin
        frame_record keep[$];
        foreach (mq_expect[q][i])
          if (!mq_expect[q][i].maybe && !mq_expect[q][i].lossy && !mq_expect[q][i].dead) keep.push_back(mq_expect[q][i]);
          else mq_expect[q][i].dead = 1;
        mq_expect[q] = keep;
      end
      begin
        mgmt_cell keep[$];
        foreach (reply_expect[i]) if (!reply_expect[i].optional) keep.push_back(reply_expect[i]);
        reply_expect = keep;
      end
    endfunction
  endclass

endpackage
