module egr_sched #(
  parameter int MQ_COUNT = 64,
  parameter int SLOT_COUNT = 1024,
  localparam int SLOT_BITS = $clog2(SLOT_COUNT)
) (
  input  logic                clk,
  input  logic                clk_free,
  input  logic                rst_n,
  output logic                active,

  input  logic                copy_valid,
  output logic                copy_ready,
  input  logic [SLOT_BITS-1:0] copy_slot,
  input  logic [31:0]         copy_leaf,
  input  logic                copy_last,

  input  logic                reply_valid,
  output logic                reply_ready,
  input  logic [SLOT_BITS-1:0] reply_slot,

  input  logic [MQ_COUNT-1:0] mq_nonempty,
  output logic [6:0]          mq_select,
  input  logic [SLOT_BITS-1:0] mq_head,
  input  logic [31:0]         mq_header,
  input  logic                discard_nonempty,
  input  logic [SLOT_BITS-1:0] discard_head,
  output logic                mq_dequeue_valid,
  output logic [6:0]          mq_dequeue_queue,
  output logic [SLOT_BITS-1:0] mq_dequeue_next,
  output logic                mq_dequeue_eof,
  output logic                discard_dequeue_valid,
  output logic [SLOT_BITS-1:0] discard_dequeue_next,
  output logic                mq_reading_valid,
  output logic [6:0]          mq_reading_queue,
  output logic                discard_reading_valid,

  output logic                req_valid,
  output logic                req_write,
  output logic [2:0]          req_bank,
  output logic [SLOT_BITS-1:0] req_addr,
  output logic [63:0]         req_wdata,
  output logic [63:0]         req_mask,
  input  logic                ret_valid,
  input  logic [63:0]         ret_data,

  output logic                fifo_push,
  output logic [32:0]         fifo_data,
  input  logic [5:0]          fifo_free,
  input  logic                fifo_reset,
  input  logic [1:0]          sent_gray,

  output logic                free0_valid,
  output logic [SLOT_BITS-1:0] free0_slot,

  input  logic [3:0]          ctrl_reply_port,
  input  logic                ctrl_efci_enable,
  input  logic [9:0]          ctrl_threshold,
  input  logic [SLOT_BITS:0]  free_count,
  output logic                cnt_cells_sent,
  output logic                cnt_egress_lost,
  output logic                cnt_cells_marked
);

  localparam logic [1:0] REQUESTER = 2'd1;
  localparam int GROUPS = (MQ_COUNT + 7) / 8;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam logic [5:0] CELL_WORDS = 6'd14;

  typedef enum logic [1:0] {
    KIND_COPY  = 2'd0,
    KIND_MERGE = 2'd1,
    KIND_REPLY = 2'd2,
    KIND_DRAIN = 2'd3
  } kind_t;

  typedef enum logic [2:0] {
    SELECT_IDLE,
    SELECT_COPY,
    SELECT_REPLY,
    SELECT_LOOKUP,
    SELECT_TAKE
  } select_t;

  logic [1:0]                 phase;
  logic [1:0]                 owned_bank;

  // selection
  select_t                    select_state;
  logic                       merge_turn;
  logic [1:0]                 lookup_guard;
  logic [GROUPS*8-1:0]        nonempty_padded;
  logic [GROUPS-1:0]          group_any;
  logic [GROUPS-1:0][2:0]     group_pick;
  logic [GROUPS-1:0]          any_next;
  logic [GROUPS-1:0][2:0]     pick_next;
  logic [GROUPS-1:0][2:0]     member_pointer;
  logic [GROUP_BITS-1:0]      group_pointer;
  logic [GROUP_BITS-1:0]      group_chosen;
  logic                       merge_found;
  logic                       merge_free;
  logic                       choose_reply;
  logic                       choose_drain;
  logic                       choose_copy;
  logic                       choose_merge;
  logic                       select_open;

  // next cell (b) and cell being written (a)
  logic                       b_valid;
  kind_t                      b_kind;
  logic [SLOT_BITS-1:0] b_slot;
  logic [31:0]                b_header;
  logic                       b_last;
  logic                       b_desc;
  logic [2:0]                 b_bank;
  logic                       a_valid;
  kind_t                      a_kind;
  logic [SLOT_BITS-1:0] a_slot;
  logic [31:0]                a_header;
  logic                       a_last;
  logic [2:0]                 a_bank;
  logic [3:0]                 a_word;

  // reads
  logic [6:0]                 entry_full;
  logic [6:0]                 entry_pending;
  logic [7:0]                 full_padded;
  logic [7:0]                 pending_padded;
  logic [63:0]                entry_data [6];
  logic [31:0]                entry_last;
  logic [3:0]                 tag_valid;
  logic [3:0][2:0]            tag_bank;
  logic                       desc_pending;
  logic                       desc_merge;
  logic                       drain_ready;
  logic                       issue_a;
  logic                       issue_desc;
  logic                       issue_b;
  logic                       capture;
  logic [2:0]                 capture_bank;
  logic [2:0]                 b_bank_after;
  logic                       transfer;

  // writes
  logic [2:0]                 word_entry;
  logic                       word_ready;
  logic [31:0]                word_value;
  logic [13:0]                a_pick;
  logic                       a_done;
  logic                       free_now;
  logic                       drain_finish;
  logic                       fifo_reset_seen;
  logic                       fifo_reset_end;
  logic [1:0]                 written_count;
  logic [1:0]                 sent_sync;
  logic [1:0]                 sent_count;
  logic [1:0]                 lost_left;

  // congestion marking
  logic                       congested;
  logic                       a_mark;
  logic                       a_mark_set;
  logic                       header_pti_oam;
  logic                       header_pti_efci;

  // phase copy, identical to the crossbar's
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // low bank of the pair owned in the next cycle
  assign owned_bank = REQUESTER + phase + 2'd1;

  // merge queue choice, first level registered
  assign nonempty_padded = (GROUPS*8)'(mq_nonempty);

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0] members;
      logic [7:0] upper;
      logic [2:0] lowest;
      logic [2:0] lowest_upper;
      members = nonempty_padded[group*8 +: 8];
      upper = members & (8'hff << member_pointer[group]);
      lowest = '0;
      lowest_upper = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (members[bit_index]) begin
          lowest = 3'(bit_index);
        end
        if (upper[bit_index]) begin
          lowest_upper = 3'(bit_index);
        end
      end
      any_next[group] = members != '0;
      pick_next[group] = upper != '0 ? lowest_upper : lowest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= '0;
      group_pick <= '0;
    end else begin
      group_any <= any_next;
      group_pick <= pick_next;
    end
  end

  always_comb begin
    logic [GROUP_BITS-1:0] lowest;
    logic [GROUP_BITS-1:0] lowest_upper;
    logic                  found_upper;
    lowest = '0;
    lowest_upper = '0;
    found_upper = 1'b0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        lowest = GROUP_BITS'(group);
      end
      if (group_any[group] && GROUP_BITS'(group) >= group_pointer) begin
        lowest_upper = GROUP_BITS'(group);
        found_upper = 1'b1;
      end
    end
    group_chosen = found_upper ? lowest_upper : lowest;
    merge_found = group_any != '0;
  end

  // merge applies a dequeue a cycle after it and the first level sees it a cycle later,
  // so the next choice waits two cycles
  assign merge_free = merge_found && !mq_reading_valid && lookup_guard == '0;
  assign select_open = select_state == SELECT_IDLE && !b_valid;
  assign choose_reply = select_open && reply_valid;
  assign choose_drain = select_open && !reply_valid && discard_nonempty && !discard_reading_valid && !desc_pending;
  assign choose_copy = select_open && !reply_valid && !choose_drain && copy_valid && (!merge_free || !merge_turn);
  assign choose_merge = select_open && !reply_valid && !choose_drain && merge_free && (!copy_valid || merge_turn) && !desc_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_state <= SELECT_IDLE;
      copy_ready <= 1'b0;
      reply_ready <= 1'b0;
      merge_turn <= 1'b0;
      mq_select <= '0;
      mq_reading_valid <= 1'b0;
      lookup_guard <= '0;
      discard_reading_valid <= 1'b0;
      group_pointer <= '0;
      member_pointer <= '0;
    end else begin
      lookup_guard <= {lookup_guard[0], mq_reading_valid};
      if (mq_dequeue_valid) begin
        mq_reading_valid <= 1'b0;
      end
      if (discard_dequeue_valid) begin
        discard_reading_valid <= 1'b0;
      end
      case (select_state)
        SELECT_IDLE: begin
          if (choose_reply) begin
            select_state <= SELECT_REPLY;
            reply_ready <= 1'b1;
          end else if (choose_drain) begin
            discard_reading_valid <= 1'b1;
          end else if (choose_copy) begin
            select_state <= SELECT_COPY;
            copy_ready <= 1'b1;
            merge_turn <= 1'b1;
          end else if (choose_merge) begin
            select_state <= SELECT_LOOKUP;
            mq_select <= 7'({group_chosen, group_pick[group_chosen]});
            mq_reading_valid <= 1'b1;
            merge_turn <= 1'b0;
            group_pointer <= group_chosen == GROUP_BITS'(GROUPS - 1) ? '0 : group_chosen + 1'b1;
            member_pointer[group_chosen] <= group_pick[group_chosen] + 3'd1;
          end
        end
        SELECT_COPY: begin
          if (copy_valid) begin
            select_state <= SELECT_IDLE;
            copy_ready <= 1'b0;
          end
        end
        SELECT_REPLY: begin
          if (reply_valid) begin
            select_state <= SELECT_IDLE;
            reply_ready <= 1'b0;
          end
        end
        SELECT_LOOKUP: begin
          select_state <= SELECT_TAKE;
        end
        default: begin
          select_state <= SELECT_IDLE;
        end
      endcase
    end
  end

  assign mq_reading_queue = mq_select;
  assign mq_dequeue_queue = mq_select;

  // bank 7 has no entry and reads as empty, so that no read passes the end
  assign full_padded = {1'b0, entry_full};
  assign pending_padded = {1'b0, entry_pending};

  // read issue: the cell being written first, then a descriptor, then the next cell
  assign issue_a = a_valid && a_bank != 3'd7 && a_bank[1:0] == owned_bank && !full_padded[a_bank] && !pending_padded[a_bank] && !fifo_reset;
  assign issue_desc = !issue_a && b_valid && b_desc && owned_bank == 2'd3 && !fifo_reset;
  assign issue_b = !issue_a && !issue_desc && b_valid && !b_desc && b_bank != 3'd7 && (!a_valid || a_bank == 3'd7) && b_bank[1:0] == owned_bank && !full_padded[b_bank] && !pending_padded[b_bank] && !fifo_reset;
  assign b_bank_after = b_bank + 3'(issue_b);

  // the next cell moves up once its descriptor read is out and the writer is free
  assign transfer = b_valid && b_kind != KIND_DRAIN && !b_desc && (!a_valid || a_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_kind <= KIND_COPY;
      b_slot <= '0;
      b_header <= '0;
      b_last <= 1'b0;
      b_desc <= 1'b0;
      b_bank <= '0;
    end else if (select_state == SELECT_COPY && copy_valid) begin
      b_valid <= 1'b1;
      b_kind <= KIND_COPY;
      b_slot <= copy_slot;
      b_header <= copy_leaf;
      b_last <= copy_last;
      b_desc <= 1'b0;
      b_bank <= '0;
    end else if (select_state == SELECT_REPLY && reply_valid) begin
      b_valid <= 1'b1;
      b_kind <= KIND_REPLY;
      b_slot <= reply_slot;
      b_header <= {ctrl_reply_port, 28'd0};
      b_last <= 1'b1;
      b_desc <= 1'b0;
      b_bank <= '0;
    end else if (select_state == SELECT_TAKE) begin
      b_valid <= 1'b1;
      b_kind <= KIND_MERGE;
      b_slot <= mq_head;
      b_header <= mq_header;
      b_last <= 1'b1;
      b_desc <= 1'b1;
      b_bank <= '0;
    end else if (choose_drain) begin
      b_valid <= 1'b1;
      b_kind <= KIND_DRAIN;
      b_slot <= discard_head;
      b_last <= 1'b1;
      b_desc <= 1'b1;
      b_bank <= 3'd7;
    end else if (transfer || drain_finish) begin
      b_valid <= 1'b0;
    end else begin
      if (issue_desc) begin
        b_desc <= 1'b0;
      end
      if (fifo_reset && b_kind != KIND_DRAIN) begin
        b_bank <= '0;
      end else begin
        b_bank <= b_bank_after;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_kind <= KIND_COPY;
      a_slot <= '0;
      a_header <= '0;
      a_last <= 1'b0;
      a_bank <= '0;
      a_word <= '0;
    end else if (transfer) begin
      a_valid <= 1'b1;
      a_kind <= b_kind;
      a_slot <= b_slot;
      a_header <= b_header;
      a_last <= b_last;
      a_bank <= fifo_reset ? 3'd0 : b_bank_after;
      a_word <= '0;
    end else if (a_done) begin
      a_valid <= 1'b0;
      a_word <= '0;
    end else if (fifo_reset) begin
      a_bank <= '0;
      a_word <= '0;
    end else begin
      a_bank <= a_bank + 3'(issue_a);
      a_word <= a_word + 4'(fifo_push);
    end
  end

  // the word being written, one-hot: the egress FIFO's write data is picked from registers, without decoding a_word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pick <= 14'd1;
    end else if (transfer || a_done || fifo_reset) begin
      a_pick <= 14'd1;
    end else if (fifo_push) begin
      a_pick <= {a_pick[12:0], 1'b0};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) a_pick == (14'd1 << a_word));

  // request register, crossbar port 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_bank <= '0;
      req_addr <= '0;
    end else begin
      req_valid <= issue_a || issue_desc || issue_b;
      if (issue_a) begin
        req_bank <= a_bank;
        req_addr <= a_slot;
      end else if (issue_desc) begin
        req_bank <= 3'd7;
        req_addr <= b_slot;
      end else if (issue_b) begin
        req_bank <= b_bank;
        req_addr <= b_slot;
      end
    end
  end

  assign req_write = 1'b0;
  assign req_wdata = '0;
  assign req_mask = '0;

  // return tags; a fabric reset drops the cell data in flight but never a descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_bank <= '0;
    end else begin
      tag_valid[0] <= issue_a || issue_desc || issue_b;
      tag_bank[0] <= issue_a ? a_bank : issue_desc ? 3'd7 : b_bank;
      for (int stage = 1; stage < 4; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1] && !(fifo_reset && tag_bank[stage-1] != 3'd7);
        tag_bank[stage] <= tag_bank[stage-1];
      end
    end
  end

  assign capture = tag_valid[3] && !(fifo_reset && tag_bank[3] != 3'd7);
  assign capture_bank = tag_bank[3];

  // entries: bank k of the cell in entry k, loaded straight from the return path
  for (genvar entry = 0; entry < 6; entry++) begin : gen_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data[entry] <= '0;
      end else if (capture && capture_bank == 3'(entry)) begin
        entry_data[entry] <= ret_data;
      end
    end
  end

  // bank 6 carries payload 11 in its upper half only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_last <= '0;
    end else if (capture && capture_bank == 3'd6) begin
      entry_last <= ret_data[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full <= '0;
      entry_pending <= '0;
    end else if (fifo_reset) begin
      entry_full <= '0;
      entry_pending <= '0;
    end else begin
      for (int entry = 0; entry < 7; entry++) begin
        if (capture && capture_bank == 3'(entry)) begin
          entry_full[entry] <= 1'b1;
          entry_pending[entry] <= 1'b0;
        end else if (fifo_push && word_entry == 3'(entry) && (a_word[0] == 1'b0 || a_word == 4'd13)) begin
          entry_full[entry] <= 1'b0;
        end
        if (issue_a && a_bank == 3'(entry) || issue_b && b_bank == 3'(entry)) begin
          entry_pending[entry] <= 1'b1;
        end
      end
    end
  end

  // descriptors: a merged cell's goes to its dequeue, a drained cell's to the discard list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_pending <= 1'b0;
      desc_merge <= 1'b0;
      drain_ready <= 1'b0;
      mq_dequeue_valid <= 1'b0;
      mq_dequeue_next <= '0;
      mq_dequeue_eof <= 1'b0;
      discard_dequeue_valid <= 1'b0;
      discard_dequeue_next <= '0;
    end else begin
      mq_dequeue_valid <= 1'b0;
      discard_dequeue_valid <= drain_finish;
      if (issue_desc) begin
        desc_pending <= 1'b1;
        desc_merge <= b_kind == KIND_MERGE;
      end else if (capture && capture_bank == 3'd7) begin
        desc_pending <= 1'b0;
        if (desc_merge) begin
          mq_dequeue_valid <= 1'b1;
          mq_dequeue_next <= ret_data[SLOT_BITS-1:0];
          mq_dequeue_eof <= ret_data[SLOT_BITS];
        end else begin
          drain_ready <= 1'b1;
          discard_dequeue_next <= ret_data[SLOT_BITS-1:0];
        end
      end
      if (drain_finish) begin
        drain_ready <= 1'b0;
      end
    end
  end

  // egress words, one per cycle while the data is in
  assign word_entry = 3'((a_word - 4'd1) >> 1);

  always_comb begin
    word_value = {32{a_pick[0]}} & {26'd0, a_kind, a_header[31:28]};
    word_value |= {32{a_pick[1]}} & (a_kind == KIND_REPLY ? entry_data[0][63:32]
        : {a_header[27:0], header_pti_oam, header_pti_efci || (a_mark && !header_pti_oam), entry_data[0][33:32]});
    for (int entry = 0; entry < 6; entry++) begin
      word_value |= {32{a_pick[2 * entry + 2]}} & entry_data[entry][31:0];
      if (entry < 5) begin
        word_value |= {32{a_pick[2 * entry + 3]}} & entry_data[entry + 1][63:32];
      end
    end
    word_value |= {32{a_pick[13]}} & entry_last;
  end

  // congestion marking, decided once per cell as it moves into the writer; a copy written again after a fabric
  // reset keeps its decision
  assign congested = free_count < {ctrl_threshold, 1'b0};
  assign header_pti_oam = entry_data[0][35];
  assign header_pti_efci = entry_data[0][34];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_mark <= 1'b0;
      a_mark_set <= 1'b0;
    end else if (transfer) begin
      a_mark <= ctrl_efci_enable && congested && b_kind != KIND_REPLY;
      a_mark_set <= 1'b0;
    end else if (fifo_push && a_word == 4'd1) begin
      a_mark_set <= a_mark && !header_pti_oam && !header_pti_efci;
    end
  end

  // a cell starts only when all its words fit, so the later words need no room check
  assign word_ready = a_word == '0 ? fifo_free >= CELL_WORDS : full_padded[word_entry];
  assign fifo_push = a_valid && word_ready && !fifo_reset;
  assign fifo_data = {a_pick[0], word_value};
  assign a_done = fifo_push && a_word == 4'd13;

  // slot frees: the writer's first, a drain waits for a free cycle
  assign free_now = a_done && (a_kind != KIND_COPY || a_last);
  assign drain_finish = drain_ready && !free_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free0_valid <= 1'b0;
      free0_slot <= '0;
      cnt_cells_sent <= 1'b0;
      cnt_cells_marked <= 1'b0;
    end else begin
      free0_valid <= free_now || drain_finish;
      if (free_now) begin
        free0_slot <= a_slot;
      end else if (drain_finish) begin
        free0_slot <= b_slot;
      end
      cnt_cells_sent <= a_done;
      cnt_cells_marked <= a_done && a_mark_set;
    end
  end

  // cells lost by a fabric reset: cells written whole less cells that left whole, taken as the reset ends, when
  // the fabric side has been held in reset long enough for its count to be stable here
  for (genvar index = 0; index < 2; index++) begin : gen_sent_sync
    sync_bit u_sent_sync (
      .clk   (clk_free),
      .rst_n (rst_n),
      .d     (sent_gray[index]),
      .q     (sent_sync[index])
    );
  end

  assign sent_count = {sent_sync[1], sent_sync[1] ^ sent_sync[0]};
  assign fifo_reset_end = fifo_reset_seen && !fifo_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
      fifo_reset_seen <= 1'b0;
      lost_left <= '0;
      cnt_egress_lost <= 1'b0;
    end else begin
      fifo_reset_seen <= fifo_reset;
      cnt_egress_lost <= lost_left != '0;
      if (fifo_reset_end) begin
        written_count <= sent_count;
        lost_left <= written_count - sent_count;
      end else begin
        written_count <= written_count + 2'(a_done);
        if (lost_left != '0) begin
          lost_left <= lost_left - 2'd1;
        end
      end
    end
  end

  assign active = a_valid || b_valid || select_state != SELECT_IDLE || req_valid || tag_valid != '0 || desc_pending || drain_ready || mq_dequeue_valid || discard_dequeue_valid || mq_reading_valid || discard_reading_valid || lookup_guard != '0 || free0_valid || cnt_cells_sent || cnt_egress_lost || lost_left != '0 || fifo_reset || fifo_reset_seen || reply_valid || copy_valid || discard_nonempty || mq_nonempty != '0;

  // rules relied on
  assert property (@(posedge clk_free) req_valid |-> req_bank[1:0] == REQUESTER + phase);
  assert property (@(posedge clk) !fifo_reset |-> ret_valid == tag_valid[3]);
  assert property (@(posedge clk) fifo_push && a_word == '0 |-> fifo_free >= CELL_WORDS);
  assert property (@(posedge clk) fifo_push |-> !(a_kind == KIND_DRAIN));
  assert property (@(posedge clk) select_state == SELECT_TAKE |-> mq_reading_valid);
  assert property (@(posedge clk) mq_reading_valid |-> mq_select < 7'(MQ_COUNT));
  assert property (@(posedge clk) a_mark |-> a_kind != KIND_REPLY);
  assert property (@(posedge clk) cnt_cells_marked |-> cnt_cells_sent);

endmodule
