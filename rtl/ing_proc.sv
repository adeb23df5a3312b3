module ing_proc #(
  parameter int MQ_COUNT = 64,
  parameter int SLOT_COUNT = 1024,
  localparam int SLOT_BITS = $clog2(SLOT_COUNT)
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  output logic        active,

  input  logic        fifo_valid,
  input  logic [33:0] fifo_data,
  output logic        fifo_pop,
  input  logic        fifo_reset,

  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic [8:0]  lookup_conn,
  input  logic        entry_valid,
  input  logic [29:0] entry_config,
  input  logic [31:0] entry_state,
  output logic        release_valid,
  input  logic        release_ready,
  output logic [8:0]  release_conn,
  output logic        release_write,
  output logic [31:0] release_state,

  input  logic        alloc_ready,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  input  logic [SLOT_BITS:0] free_count,
  output logic        alloc_take,
  output logic        free1_valid,
  output logic [SLOT_BITS-1:0] free1_slot,

  output logic        req_valid,
  output logic        req_write,
  output logic [2:0]  req_bank,
  output logic [SLOT_BITS-1:0] req_addr,
  output logic [63:0] req_wdata,
  output logic [63:0] req_mask,

  output logic        repl_push_valid,
  output logic [SLOT_BITS-1:0] repl_push_slot,
  output logic [9:0]  repl_push_base,
  output logic [10:0] repl_push_count,

  output logic        frame_push_valid,
  input  logic        frame_push_ready,
  output logic [6:0]  frame_push_queue,
  output logic [SLOT_BITS-1:0] frame_push_head,
  output logic [SLOT_BITS-1:0] frame_push_tail,
  output logic [10:0] frame_push_cells,

  output logic        discard_push_valid,
  input  logic        discard_push_ready,
  output logic [SLOT_BITS-1:0] discard_push_head,
  output logic [SLOT_BITS-1:0] discard_push_tail,
  output logic [10:0] discard_push_cells,

  output logic        mgmt_push_valid,
  input  logic        mgmt_push_ready,
  output logic [SLOT_BITS-1:0] mgmt_push_slot,

  input  logic [9:0]  ctrl_threshold,
  input  logic [10:0] ctrl_frame_limit,
  input  logic        ctrl_clp_discard,

  output logic        cnt_accepted,
  output logic        cnt_drop_disabled,
  output logic        cnt_drop_framing,
  output logic        cnt_drop_no_slot,
  output logic        cnt_drop_discard,
  output logic        cnt_drop_no_leaf,
  output logic        cnt_frames_discarded,
  output logic        cnt_frames_merged,
  output logic        cnt_mgmt_cells
);

  localparam logic [8:0] MGMT_CONN = 9'd511;

  localparam logic [1:0] KIND_DISABLED = 2'd0;
  localparam logic [1:0] KIND_REPL = 2'd1;
  localparam logic [1:0] KIND_MERGE = 2'd2;
  localparam logic [1:0] KIND_MGMT = 2'd3;

  localparam logic [2:0] OUTCOME_STORE = 3'd0;
  localparam logic [2:0] OUTCOME_DISABLED = 3'd1;
  localparam logic [2:0] OUTCOME_NO_LEAF = 3'd2;
  localparam logic [2:0] OUTCOME_NO_SLOT = 3'd3;
  localparam logic [2:0] OUTCOME_DISCARD = 3'd4;

  // merge state, entry bits 63:32; bit 1 is age while open and discarding while closed, and every write from
  // here clears age
  function automatic logic [31:0] merge_state(input logic open, input logic discarding, input logic [SLOT_BITS-1:0] head,
                                              input logic [SLOT_BITS-1:0] tail, input logic [9:0] cells);
    return {cells, tail, head, !open && discarding, open};
  endfunction

  // crossbar phase copy
  logic [1:0] phase;
  logic [1:0] next_phase;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign next_phase = phase + 2'd1;

  // ingress words
  logic        word_err;
  logic        word_soc;
  logic [31:0] word_data;

  assign word_err = fifo_data[33];
  assign word_soc = fifo_data[32];
  assign word_data = fifo_data[31:0];

  logic [7:0]  pend;

  // arriving cell
  logic        cell_busy;
  logic [3:0]  cell_count;
  logic [8:0]  cell_conn;
  logic        cell_tag;
  logic        cell_abort;
  logic        cell_entry_ok;
  logic        cell_forward;
  logic [1:0]  cell_kind;
  logic [9:0]  cell_base;
  logic [10:0] cell_leaves;
  logic [6:0]  cell_queue;
  logic [31:0] cell_state;
  logic        cell_decided;
  logic [2:0]  cell_outcome;
  logic [SLOT_BITS-1:0] cell_slot;
  logic [31:0] cell_next;
  logic        cell_link;
  logic        cell_close;
  logic        cell_chain_discard;
  logic        cell_frame_discarded;
  logic [7:0]  cell_queued;

  // cell being finished
  logic        finish_busy;
  logic        finish_acting;
  logic        finish_locked;
  logic        finish_tag;
  logic        finish_abort;
  logic [8:0]  finish_conn;
  logic [1:0]  finish_kind;
  logic [2:0]  finish_outcome;
  logic        finish_stored;
  logic [SLOT_BITS-1:0] finish_slot;
  logic [31:0] finish_next;
  logic        finish_close;
  logic        finish_chain_discard;
  logic        finish_frame_discarded;
  logic [6:0]  finish_queue;
  logic [9:0]  finish_base;
  logic [10:0] finish_leaves;

  logic cell_complete;
  logic cell_stored;
  logic handover;
  logic start_ok;
  logic pop_start;
  logic pop_word;
  logic pop_stray;
  logic abort_now;

  assign cell_complete = (cell_count == 4'd14);
  assign cell_stored = cell_decided && (cell_outcome == OUTCOME_STORE);
  assign handover = cell_busy && !finish_busy && cell_entry_ok
                 && ((cell_complete && cell_decided) || cell_abort);

  assign start_ok = !cell_busy || handover;
  assign pop_start = start_ok && fifo_valid && word_soc;
  assign pop_stray = start_ok && fifo_valid && !word_soc;
  // a word waits while its bank register still holds the previous cell's unwritten word
  logic [2:0] word_bank;
  logic       word_bank_free;

  assign word_bank = cell_count[0] ? cell_count[3:1] : (cell_count[3:1] - 3'd1);
  assign word_bank_free = !pend[word_bank];
  assign pop_word = cell_busy && !cell_abort && !cell_complete && fifo_valid && !word_soc && word_bank_free;
  assign fifo_pop = pop_start || pop_word || pop_stray;

  // a soc before word 14, or the FIFO going into reset, ends the cell as a framing error
  assign abort_now = cell_busy && !cell_abort && !cell_complete && ((fifo_valid && word_soc) || fifo_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_busy <= 1'b0;
      cell_count <= '0;
      cell_conn <= '0;
      cell_tag <= 1'b0;
      cell_abort <= 1'b0;
    end else if (pop_start) begin
      cell_busy <= 1'b1;
      cell_count <= 4'd1;
      cell_conn <= word_data[8:0];
      cell_tag <= !cell_tag;
      cell_abort <= 1'b0;
    end else begin
      if (handover) begin
        cell_busy <= 1'b0;
      end
      if (pop_word) begin
        cell_count <= cell_count + 4'd1;
      end
      if (abort_now) begin
        cell_abort <= 1'b1;
      end
    end
  end

  // connection lookup
  logic lookup_pending;
  logic lookup_fire;
  logic finish_mgmt;

  assign lookup_fire = lookup_valid && lookup_ready;
  assign lookup_conn = cell_conn;

  // no lock is taken while a management cell ahead finds mgmt's queue full, because a CONN_WRITE in mgmt may be
  // waiting for this very lock
  assign finish_mgmt = finish_busy && (finish_kind == KIND_MGMT) && !mgmt_push_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      lookup_valid <= 1'b0;
      cell_forward <= 1'b0;
    end else if (pop_start) begin
      lookup_pending <= (word_data[8:0] != MGMT_CONN);
      lookup_valid <= 1'b0;
      cell_forward <= 1'b0;
    end else if (lookup_fire) begin
      lookup_pending <= 1'b0;
      lookup_valid <= 1'b0;
      // the previous cell's merge state is used while that cell holds this entry, and this is decided at the read,
      // because a write-back that lands between the read and the returned entry is missing from it
      cell_forward <= finish_locked && (finish_conn == cell_conn);
    end else if (lookup_pending && !finish_mgmt) begin
      lookup_valid <= 1'b1;
    end
  end

  // entry fields
  logic [1:0] entry_kind;

  always_comb begin
    entry_kind = KIND_DISABLED;
    if (entry_config[1:0] == 2'd1) begin
      entry_kind = KIND_REPL;
    end else if ((entry_config[1:0] == 2'd2) && (int'(entry_config[29:23]) < MQ_COUNT)) begin
      entry_kind = KIND_MERGE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_entry_ok <= 1'b0;
      cell_kind <= KIND_DISABLED;
    end else if (pop_start) begin
      cell_entry_ok <= (word_data[8:0] == MGMT_CONN);
      cell_kind <= KIND_MGMT;
    end else if (entry_valid) begin
      cell_entry_ok <= 1'b1;
      cell_kind <= entry_kind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_base <= '0;
      cell_leaves <= '0;
      cell_queue <= '0;
      cell_state <= '0;
    end else if (entry_valid) begin
      cell_base <= entry_config[11:2];
      cell_leaves <= (entry_config[22:12] > 11'd1024) ? 11'd1024 : entry_config[22:12];
      cell_queue <= entry_config[29:23];
      cell_state <= cell_forward ? finish_next : entry_state;
    end
  end

  // cell words, two to a bank word
  logic [6:0][31:0] bank_high;
  logic [6:0][31:0] bank_low;

  for (genvar bank = 0; bank < 7; bank++) begin : gen_bank_word
    localparam logic [3:0] HIGH_INDEX = 4'(2 * bank + 1);
    localparam logic [3:0] LOW_INDEX = 4'(2 * bank + 2);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_high[bank] <= '0;
      end else if (pop_word && (cell_count == HIGH_INDEX)) begin
        bank_high[bank] <= word_data;
      end
    end

    if (bank < 6) begin : gen_payload_low
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_low[bank] <= '0;
        end else if (pop_word && (cell_count == LOW_INDEX)) begin
          bank_low[bank] <= word_data;
        end
      end
    end else begin : gen_conn_low
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_low[bank] <= '0;
        end else if (pop_word && (cell_count == HIGH_INDEX)) begin
          bank_low[bank] <= {23'd0, cell_conn};
        end
      end
    end
  end

  // end of frame and cell loss priority
  logic cell_eof;
  logic cell_clp;

  assign cell_eof = bank_high[0][1] && !bank_high[0][3];
  assign cell_clp = bank_high[0][0];

  // decision
  logic        decide_ready;
  logic        decide_wait;
  logic        decide_fire;
  logic [2:0]  decide_outcome;
  logic [31:0] decide_next;
  logic        decide_link;
  logic        decide_close;
  logic        decide_chain_discard;
  logic        decide_frame_discarded;

  logic        state_open;
  logic        state_discarding;
  logic [SLOT_BITS-1:0] state_head;
  logic [SLOT_BITS-1:0] state_tail;
  logic [10:0] state_cells;
  logic [10:0] grown_cells;
  logic        room_ordinary;
  logic        room_mgmt;
  logic        slots_short;
  logic        early_discard;
  logic        clp_discard;
  logic        over_limit;

  assign state_open = cell_state[0];
  assign state_discarding = !cell_state[0] && cell_state[1];
  assign state_head = cell_state[11:2];
  assign state_tail = cell_state[21:12];
  assign state_cells = {1'b0, cell_state[31:22]};
  assign grown_cells = state_cells + 11'd1;

  assign room_ordinary = (free_count > (SLOT_BITS + 1)'(2));
  assign room_mgmt = (free_count != '0);
  assign slots_short = (free_count < (SLOT_BITS + 1)'(ctrl_threshold));
  assign early_discard = !state_open && slots_short;
  assign clp_discard = ctrl_clp_discard && cell_clp && slots_short;
  assign over_limit = state_open && (ctrl_frame_limit != 11'd0) && (grown_cells > ctrl_frame_limit);

  always_comb begin
    decide_outcome = OUTCOME_STORE;
    decide_wait = 1'b0;
    decide_next = cell_state;
    decide_link = 1'b0;
    decide_close = 1'b0;
    decide_chain_discard = 1'b0;
    decide_frame_discarded = 1'b0;
    case (cell_kind)
      KIND_MGMT: begin
        if (!room_mgmt) begin
          decide_outcome = OUTCOME_NO_SLOT;
        end else begin
          decide_wait = !alloc_ready;
        end
      end
      KIND_REPL: begin
        if (cell_leaves == 11'd0) begin
          decide_outcome = OUTCOME_NO_LEAF;
        end else if (!room_ordinary) begin
          decide_outcome = OUTCOME_NO_SLOT;
        end else begin
          // a CLP-1 discard is decided in the cycle in which the cell would be stored, so it waits for the slot
          // pool's next slot as a stored cell does
          decide_wait = !alloc_ready;
          if (clp_discard) begin
            decide_outcome = OUTCOME_DISCARD;
          end
        end
      end
      KIND_MERGE: begin
        if (state_discarding) begin
          decide_outcome = OUTCOME_DISCARD;
          decide_next[1] = !cell_eof;
        end else if (!room_ordinary) begin
          decide_outcome = OUTCOME_NO_SLOT;
          decide_chain_discard = state_open;
          decide_frame_discarded = 1'b1;
          decide_next[0] = 1'b0;
          decide_next[1] = !cell_eof;
        end else if (early_discard || over_limit) begin
          decide_outcome = OUTCOME_DISCARD;
          decide_chain_discard = over_limit;
          decide_frame_discarded = 1'b1;
          decide_next[0] = 1'b0;
          decide_next[1] = !cell_eof;
        end else if (state_open) begin
          decide_wait = !alloc_ready;
          decide_link = 1'b1;
          decide_close = cell_eof;
          decide_next = merge_state(!cell_eof, 1'b0, state_head, alloc_slot, grown_cells[9:0]);
        end else begin
          decide_wait = !alloc_ready;
          decide_close = cell_eof;
          decide_next = merge_state(!cell_eof, 1'b0, alloc_slot, alloc_slot, 10'd1);
        end
      end
      default: begin
        decide_outcome = OUTCOME_DISABLED;
      end
    endcase
  end

  assign decide_ready = cell_busy && cell_entry_ok && !cell_decided && !cell_abort && (cell_count >= 4'd2);
  assign decide_fire = decide_ready && !decide_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_decided <= 1'b0;
    end else if (pop_start) begin
      cell_decided <= 1'b0;
    end else if (decide_fire) begin
      cell_decided <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_outcome <= OUTCOME_STORE;
      cell_slot <= '0;
      cell_next <= '0;
      cell_link <= 1'b0;
      cell_close <= 1'b0;
      cell_chain_discard <= 1'b0;
      cell_frame_discarded <= 1'b0;
    end else if (decide_fire) begin
      cell_outcome <= decide_outcome;
      cell_slot <= alloc_slot;
      cell_next <= decide_next;
      cell_link <= decide_link;
      cell_close <= decide_close;
      cell_chain_discard <= decide_chain_discard;
      cell_frame_discarded <= decide_frame_discarded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_take <= 1'b0;
    end else begin
      alloc_take <= decide_fire && (decide_outcome == OUTCOME_STORE);
    end
  end

  // buffer writes waiting for their bank's phase
  logic [7:0]      pend_tag;
  logic [7:0][SLOT_BITS-1:0] pend_slot;
  logic [7:0]      queue_set;
  logic            descriptor_eof;
  logic [9:0]      descriptor_base;
  logic [10:0]     descriptor_leaves;
  logic            link_pend;
  logic [SLOT_BITS-1:0] link_slot;
  logic [SLOT_BITS-1:0] link_next;

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      queue_set[bank] = cell_busy && cell_stored && !cell_abort && !cell_queued[bank]
                     && (cell_count >= 4'(2 * bank + 3));
    end
    queue_set[6] = cell_busy && cell_stored && !cell_abort && !cell_queued[6] && cell_complete;
    queue_set[7] = cell_busy && cell_stored && !cell_abort && !cell_queued[7] && !pend[7];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_queued <= '0;
    end else if (pop_start) begin
      cell_queued <= '0;
    end else begin
      cell_queued <= cell_queued | queue_set;
    end
  end

  // request choice
  // banks 4 to 7 go first because the finishing cell waits for its bank 6 and link writes
  logic       pick_valid;
  logic [2:0] pick_bank;
  logic       pick_link;
  logic [7:0] pick_clear;
  logic       pick_link_clear;

  always_comb begin
    pick_valid = 1'b0;
    pick_bank = {1'b1, next_phase};
    pick_link = 1'b0;
    pick_clear = '0;
    pick_link_clear = 1'b0;
    if ((next_phase == 2'd3) && link_pend) begin
      pick_valid = 1'b1;
      pick_link = 1'b1;
      pick_link_clear = 1'b1;
    end else if (pend[{1'b1, next_phase}]) begin
      pick_valid = 1'b1;
      pick_clear[{1'b1, next_phase}] = 1'b1;
    end else if (pend[{1'b0, next_phase}]) begin
      pick_valid = 1'b1;
      pick_bank = {1'b0, next_phase};
      pick_clear[{1'b0, next_phase}] = 1'b1;
    end
  end

  // writes of a cell cut short are dropped and its bank registers are given to the next cell
  logic [7:0] pend_cancel;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      pend_cancel[bank] = cell_busy && cell_abort && (pend_tag[bank] == cell_tag);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend <= '0;
    end else begin
      pend <= (pend & ~pick_clear & ~pend_cancel) | queue_set;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_pend
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pend_tag[bank] <= 1'b0;
        pend_slot[bank] <= '0;
      end else if (queue_set[bank]) begin
        pend_tag[bank] <= cell_tag;
        pend_slot[bank] <= cell_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_eof <= 1'b0;
      descriptor_base <= '0;
      descriptor_leaves <= '0;
    end else if (queue_set[7]) begin
      descriptor_eof <= cell_eof;
      descriptor_base <= cell_base;
      descriptor_leaves <= cell_leaves;
    end
  end

  // crossbar request register
  logic        req_link;
  logic [63:0] pick_wdata;
  logic [SLOT_BITS-1:0] pick_addr;

  always_comb begin
    pick_addr = pend_slot[pick_bank];
    case (pick_bank)
      3'd0: pick_wdata = {bank_high[0], bank_low[0]};
      3'd1: pick_wdata = {bank_high[1], bank_low[1]};
      3'd2: pick_wdata = {bank_high[2], bank_low[2]};
      3'd3: pick_wdata = {bank_high[3], bank_low[3]};
      3'd4: pick_wdata = {bank_high[4], bank_low[4]};
      3'd5: pick_wdata = {bank_high[5], bank_low[5]};
      3'd6: pick_wdata = {bank_high[6], bank_low[6]};
      default: pick_wdata = 64'({descriptor_leaves, descriptor_base, descriptor_eof, SLOT_BITS'(0)});
    endcase
    if (pick_link) begin
      pick_addr = link_slot;
      pick_wdata = 64'(link_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_bank <= '0;
      req_addr <= '0;
      req_wdata <= '0;
      req_link <= 1'b0;
    end else if (pick_valid) begin
      req_bank <= pick_bank;
      req_addr <= pick_addr;
      req_wdata <= pick_wdata;
      req_link <= pick_link;
    end
  end

  assign req_write = req_valid;
  assign req_mask = {{(64 - SLOT_BITS){!req_link}}, {SLOT_BITS{1'b1}}};

  // handover to the finishing stage
  logic [31:0] handover_next;
  logic        handover_chain_discard;
  logic        handover_frame_discarded;
  logic        abort_eof;

  // a cut cell whose header never came counts as not end of frame, so its frame is discarded
  assign abort_eof = (cell_count >= 4'd2) && cell_eof;

  always_comb begin
    handover_next = cell_next;
    handover_chain_discard = cell_chain_discard;
    handover_frame_discarded = cell_frame_discarded;
    if (cell_abort) begin
      handover_next = cell_state;
      handover_chain_discard = 1'b0;
      handover_frame_discarded = 1'b0;
      if (cell_kind == KIND_MERGE) begin
        handover_next[0] = 1'b0;
        handover_next[1] = !abort_eof;
        handover_chain_discard = state_open;
        handover_frame_discarded = !state_discarding;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_tag <= 1'b0;
      finish_abort <= 1'b0;
      finish_conn <= '0;
      finish_kind <= KIND_DISABLED;
      finish_outcome <= OUTCOME_STORE;
      finish_stored <= 1'b0;
      finish_slot <= '0;
      finish_next <= '0;
      finish_close <= 1'b0;
      finish_chain_discard <= 1'b0;
      finish_frame_discarded <= 1'b0;
      finish_queue <= '0;
      finish_base <= '0;
      finish_leaves <= '0;
      discard_push_head <= '0;
      discard_push_tail <= '0;
      discard_push_cells <= '0;
    end else if (handover) begin
      finish_tag <= cell_tag;
      finish_abort <= cell_abort;
      finish_conn <= cell_conn;
      finish_kind <= cell_kind;
      finish_outcome <= cell_outcome;
      finish_stored <= cell_stored;
      finish_slot <= cell_slot;
      finish_next <= handover_next;
      finish_close <= cell_close && !cell_abort;
      finish_chain_discard <= handover_chain_discard;
      finish_frame_discarded <= handover_frame_discarded;
      finish_queue <= cell_queue;
      finish_base <= cell_base;
      finish_leaves <= cell_leaves;
      discard_push_head <= state_head;
      discard_push_tail <= state_tail;
      discard_push_cells <= state_cells;
    end
  end

  // link of the chain's old tail to this cell
  logic link_set;

  assign link_set = handover && !cell_abort && cell_stored && cell_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_pend <= 1'b0;
      link_slot <= '0;
      link_next <= '0;
    end else if (link_set) begin
      link_pend <= 1'b1;
      link_slot <= state_tail;
      link_next <= cell_slot;
    end else if (pick_link_clear) begin
      link_pend <= 1'b0;
    end
  end

  // finishing stage
  logic drained;
  logic finish_act;
  logic finish_done;
  logic release_fire;

  always_comb begin
    drained = !link_pend;
    for (int bank = 0; bank < 8; bank++) begin
      if (pend[bank] && (pend_tag[bank] == finish_tag)) begin
        drained = 1'b0;
      end
    end
  end

  assign finish_act = finish_busy && !finish_acting && drained;
  assign release_fire = release_valid && release_ready;
  assign finish_done = finish_acting
                    && (!frame_push_valid || frame_push_ready)
                    && (!discard_push_valid || discard_push_ready)
                    && (!mgmt_push_valid || mgmt_push_ready)
                    && (!release_valid || release_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_busy <= 1'b0;
      finish_acting <= 1'b0;
    end else if (handover) begin
      finish_busy <= 1'b1;
      finish_acting <= 1'b0;
    end else if (finish_act) begin
      finish_acting <= 1'b1;
    end else if (finish_done) begin
      finish_busy <= 1'b0;
      finish_acting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_locked <= 1'b0;
    end else if (handover) begin
      finish_locked <= (cell_kind != KIND_MGMT);
    end else if (release_fire) begin
      finish_locked <= 1'b0;
    end
  end

  logic finish_complete;
  logic finish_store_done;

  assign finish_complete = !finish_abort;
  assign finish_store_done = finish_complete && finish_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_push_valid <= 1'b0;
      discard_push_valid <= 1'b0;
      mgmt_push_valid <= 1'b0;
      release_valid <= 1'b0;
      repl_push_valid <= 1'b0;
      free1_valid <= 1'b0;
    end else begin
      repl_push_valid <= finish_act && finish_store_done && (finish_kind == KIND_REPL);
      free1_valid <= finish_act && finish_abort && finish_stored;
      if (finish_act) begin
        frame_push_valid <= finish_store_done && finish_close;
        discard_push_valid <= finish_chain_discard;
        mgmt_push_valid <= finish_store_done && (finish_kind == KIND_MGMT);
        release_valid <= finish_locked;
      end else begin
        if (frame_push_ready) begin
          frame_push_valid <= 1'b0;
        end
        if (discard_push_ready) begin
          discard_push_valid <= 1'b0;
        end
        if (mgmt_push_ready) begin
          mgmt_push_valid <= 1'b0;
        end
        if (release_ready) begin
          release_valid <= 1'b0;
        end
      end
    end
  end

  assign free1_slot = finish_slot;
  assign repl_push_slot = finish_slot;
  assign repl_push_base = finish_base;
  assign repl_push_count = finish_leaves;
  assign mgmt_push_slot = finish_slot;
  assign frame_push_queue = finish_queue;
  assign frame_push_head = finish_next[11:2];
  assign frame_push_tail = finish_next[21:12];
  assign frame_push_cells = {1'b0, finish_next[31:22]};
  assign release_conn = finish_conn;
  assign release_write = (finish_kind == KIND_MERGE);
  assign release_state = finish_next;

  // counter events
  // framing errors are queued because the err flag of a new cell and the end of a cut cell can come together; the err
  // flag of a new cell is registered first, as it comes from the ingress FIFO's read side late in the cycle
  logic [1:0] framing_backlog;
  logic [2:0] framing_total;
  logic       framing_start;

  assign framing_total = 3'(framing_backlog) + 3'(framing_start) + 3'(finish_act && finish_abort);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_start <= 1'b0;
      framing_backlog <= '0;
      cnt_drop_framing <= 1'b0;
    end else begin
      framing_start <= pop_start && word_err;
      cnt_drop_framing <= (framing_total != 3'd0);
      framing_backlog <= (framing_total == 3'd0) ? 2'd0 : 2'(framing_total - 3'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_accepted <= 1'b0;
      cnt_drop_disabled <= 1'b0;
      cnt_drop_no_slot <= 1'b0;
      cnt_drop_discard <= 1'b0;
      cnt_drop_no_leaf <= 1'b0;
      cnt_frames_discarded <= 1'b0;
      cnt_frames_merged <= 1'b0;
      cnt_mgmt_cells <= 1'b0;
    end else begin
      cnt_accepted <= finish_act && finish_store_done;
      cnt_drop_disabled <= finish_act && finish_complete && (finish_outcome == OUTCOME_DISABLED);
      cnt_drop_no_slot <= finish_act && finish_complete && (finish_outcome == OUTCOME_NO_SLOT);
      cnt_drop_discard <= finish_act && finish_complete && (finish_outcome == OUTCOME_DISCARD);
      cnt_drop_no_leaf <= finish_act && finish_complete && (finish_outcome == OUTCOME_NO_LEAF);
      cnt_frames_discarded <= finish_act && finish_frame_discarded;
      cnt_frames_merged <= finish_act && finish_store_done && finish_close;
      cnt_mgmt_cells <= finish_act && finish_store_done && (finish_kind == KIND_MGMT);
    end
  end

  assign active = fifo_valid || fifo_reset || cell_busy || finish_busy || (|pend) || link_pend || req_valid
               || alloc_take || repl_push_valid || free1_valid || framing_start || (framing_backlog != 2'd0) || cnt_drop_framing
               || cnt_accepted || cnt_drop_disabled || cnt_drop_no_slot || cnt_drop_discard || cnt_drop_no_leaf
               || cnt_frames_discarded || cnt_frames_merged || cnt_mgmt_cells;

  // rules relied on
  assert property (@(posedge clk) req_valid |-> (req_bank[1:0] == phase));
  assert property (@(posedge clk) req_valid && req_link |-> (req_bank == 3'd7));
  assert property (@(posedge clk) alloc_take |-> alloc_ready && (alloc_slot == cell_slot));
  assert property (@(posedge clk) free1_valid |-> finish_abort && finish_stored);
  assert property (@(posedge clk) release_valid |-> finish_locked);
  assert property (@(posedge clk) entry_valid |-> cell_busy && !cell_entry_ok);
  assert property (@(posedge clk) lookup_fire |-> cell_busy && !cell_entry_ok);
  assert property (@(posedge clk) (queue_set & pend) == 8'd0);
  assert property (@(posedge clk) release_valid && release_write |-> !(release_state[0] && release_state[1]));
  assert property (@(posedge clk)
    decide_fire && (cell_kind == KIND_MERGE) && (decide_outcome == OUTCOME_STORE) && state_open
    |-> state_cells < 11'(SLOT_COUNT - 2));
  assert property (@(posedge clk) framing_total < 3'd4);
  assert property (@(posedge clk) pop_word |-> !pend[word_bank]);
  assert property (@(posedge clk)
    release_fire && release_write && cell_busy && !lookup_pending && !cell_entry_ok && (release_conn == cell_conn)
    |-> cell_forward);

endmodule
