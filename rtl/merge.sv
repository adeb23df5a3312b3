module merge #(
  parameter int MQ_COUNT = 64,
  parameter int SLOT_COUNT = 1024,
  localparam int SLOT_BITS = $clog2(SLOT_COUNT)
) (
  input  logic                clk,
  input  logic                clk_free,
  input  logic                rst_n,
  output logic                active,

  input  logic                frame_push_valid,
  output logic                frame_push_ready,
  input  logic [6:0]          frame_push_queue,
  input  logic [SLOT_BITS-1:0] frame_push_head,
  input  logic [SLOT_BITS-1:0] frame_push_tail,
  input  logic [10:0]         frame_push_cells,

  input  logic                discard_push_valid,
  output logic                discard_push_ready,
  input  logic [SLOT_BITS-1:0] discard_push_head,
  input  logic [SLOT_BITS-1:0] discard_push_tail,
  input  logic [10:0]         discard_push_cells,

  input  logic                table_discard_valid,
  output logic                table_discard_ready,
  input  logic [SLOT_BITS-1:0] table_discard_head,
  input  logic [SLOT_BITS-1:0] table_discard_tail,
  input  logic [10:0]         table_discard_cells,

  input  logic                link_req_valid,
  output logic                link_req_ready,
  input  logic                link_req_write,
  input  logic [SLOT_BITS-1:0] link_req_slot,
  input  logic [SLOT_BITS-1:0] link_req_next,
  output logic                link_rsp_valid,
  output logic [63:0]         link_rsp_desc,

  output logic [MQ_COUNT-1:0] mq_nonempty,
  input  logic [6:0]          mq_select,
  output logic [SLOT_BITS-1:0] mq_head,
  output logic [31:0]         mq_header,
  output logic                discard_nonempty,
  output logic [SLOT_BITS-1:0] discard_head,
  input  logic                mq_dequeue_valid,
  input  logic [6:0]          mq_dequeue_queue,
  input  logic [SLOT_BITS-1:0] mq_dequeue_next,
  input  logic                mq_dequeue_eof,
  input  logic                discard_dequeue_valid,
  input  logic [SLOT_BITS-1:0] discard_dequeue_next,
  input  logic                mq_reading_valid,
  input  logic [6:0]          mq_reading_queue,
  input  logic                discard_reading_valid,

  input  logic                mq_cmd_valid,
  output logic                mq_cmd_ready,
  input  logic                mq_cmd_write,
  input  logic [6:0]          mq_cmd_queue,
  input  logic [31:0]         mq_cmd_header,
  output logic                mq_rsp_valid,
  output logic [31:0]         mq_rsp_header,
  output logic [31:0]         mq_rsp_state,

  output logic                req_valid,
  output logic                req_write,
  output logic [2:0]          req_bank,
  output logic [SLOT_BITS-1:0] req_addr,
  output logic [63:0]         req_wdata,
  output logic [63:0]         req_mask,
  input  logic                ret_valid,
  input  logic [63:0]         ret_data
);

  localparam int QUEUE_BITS = $clog2(MQ_COUNT);
  localparam int SLOTS = 1 << QUEUE_BITS;

  // queue registers; slots at and above MQ_COUNT read as empty
  logic [SLOT_BITS-1:0] queue_head [SLOTS];
  logic [SLOT_BITS-1:0] queue_tail [SLOTS];
  logic [9:0]            queue_cells [SLOTS];
  logic [31:0]           queue_header [SLOTS];
  logic [SLOTS-1:0]      queue_boundary;
  logic [SLOTS-1:0]      pending_valid;
  logic [SLOT_BITS-1:0] pending_head [SLOTS];
  logic [SLOT_BITS-1:0] pending_tail [SLOTS];
  logic [9:0]            pending_cells [SLOTS];
  logic [SLOTS-1:0]      queue_nonempty;

  // frame input
  logic                  frame_in_valid;
  logic [6:0]            frame_in_queue;
  logic [SLOT_BITS-1:0] frame_in_head;
  logic [SLOT_BITS-1:0] frame_in_tail;
  logic [9:0]            frame_in_cells;
  logic                  frame_in_range;
  logic                  frame_move;

  // frame being linked
  logic                  grant_valid;
  logic [6:0]            grant_queue;
  logic                  grant_take;
  logic [QUEUE_BITS-1:0] grant_index;
  logic                  arbiter_busy;
  logic                  op_valid;
  logic [QUEUE_BITS-1:0] op_queue;
  logic [SLOT_BITS-1:0] op_head;
  logic [SLOT_BITS-1:0] op_tail;
  logic [9:0]            op_cells;

  // update port
  logic                  dequeue_valid;
  logic [QUEUE_BITS-1:0] dequeue_queue;
  logic [SLOT_BITS-1:0] dequeue_next;
  logic                  dequeue_eof;
  logic                  reading_valid;
  logic [6:0]            reading_queue;
  logic                  dequeue;
  logic [QUEUE_BITS-1:0] dequeue_index;
  logic [9:0]            dequeue_cells;
  logic [9:0]            op_queue_cells;
  logic [SLOT_BITS-1:0] op_queue_tail;
  logic                  op_fresh;
  logic                  op_ready;
  logic                  op_reading;
  logic                  append_empty;
  logic                  append;
  logic [9:0]            cells_next;
  logic [SLOT_BITS-1:0] head_next;
  logic                  queue_link_valid;
  logic                  queue_link_take;

  // discard list
  logic                  discard_in_valid;
  logic [SLOT_BITS-1:0] discard_in_head;
  logic [SLOT_BITS-1:0] discard_in_tail;
  logic [9:0]            discard_in_cells;
  logic                  discard_turn;
  logic [SLOT_BITS-1:0] list_head;
  logic [SLOT_BITS-1:0] list_tail;
  logic [9:0]            list_cells;
  logic                  discard_append_empty;
  logic                  discard_link_valid;
  logic                  discard_link_take;
  logic                  discard_append;
  logic                  linker_busy;

  // lookups and management
  logic [QUEUE_BITS-1:0] lookup_index;
  logic                  lookup_load;
  logic [9:0]            lookup_cells;
  logic                  lookup_pending;
  logic                  lookup_range;
  logic                  cmd_open;
  logic [QUEUE_BITS-1:0] cmd_index;
  logic                  cmd_range;
  logic                  cmd_lookup;
  logic                  cmd_busy_queue;
  logic                  cmd_boundary;
  logic                  header_write;
  logic                  write_skip;

  // frame input register
  assign frame_push_ready = !frame_in_valid;
  assign frame_in_range = frame_in_queue < 7'(MQ_COUNT);
  assign frame_move = frame_in_valid && frame_in_range && !pending_valid[frame_in_queue[QUEUE_BITS-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_in_valid <= 1'b0;
      frame_in_queue <= '0;
      frame_in_head <= '0;
      frame_in_tail <= '0;
      frame_in_cells <= '0;
    end else if (frame_push_valid && !frame_in_valid) begin
      frame_in_valid <= 1'b1;
      frame_in_queue <= frame_push_queue;
      frame_in_head <= frame_push_head;
      frame_in_tail <= frame_push_tail;
      frame_in_cells <= frame_push_cells[9:0];
    end else if (frame_move || !frame_in_range) begin
      frame_in_valid <= 1'b0;
    end
  end

  // frame arbiter; its grant is used in the next cycle
  frame_arbiter #(
    .MQ_COUNT (MQ_COUNT)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (pending_valid[MQ_COUNT-1:0]),
    .take        (grant_take),
    .grant_valid (grant_valid),
    .grant_queue (grant_queue),
    .busy        (arbiter_busy)
  );

  assign grant_take = grant_valid && !op_valid;
  assign grant_index = grant_queue[QUEUE_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_queue <= '0;
      op_head <= '0;
      op_tail <= '0;
      op_cells <= '0;
    end else if (grant_take) begin
      op_valid <= 1'b1;
      op_queue <= grant_index;
      op_head <= pending_head[grant_index];
      op_tail <= pending_tail[grant_index];
      op_cells <= pending_cells[grant_index];
    end else if (append) begin
      op_valid <= 1'b0;
    end
  end

  // dequeues and the reading flag are registered here, so no register enable of the queues waits for egr_sched;
  // egr_sched reads a selected head's descriptor two cycles after mq_select at the earliest, so a link write
  // decided on the late flag still reaches bank 7 ahead of that read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dequeue_valid <= 1'b0;
      dequeue_queue <= '0;
      dequeue_next <= '0;
      dequeue_eof <= 1'b0;
      reading_valid <= 1'b0;
      reading_queue <= '0;
    end else begin
      dequeue_valid <= mq_dequeue_valid;
      if (mq_dequeue_valid) begin
        dequeue_queue <= mq_dequeue_queue[QUEUE_BITS-1:0];
        dequeue_next <= mq_dequeue_next;
        dequeue_eof <= mq_dequeue_eof;
      end
      reading_valid <= mq_reading_valid;
      reading_queue <= mq_reading_queue;
    end
  end

  // update port: a dequeue goes first, and an append waits for a cycle without one
  assign dequeue = dequeue_valid;
  assign dequeue_index = dequeue_queue;

  // nothing is linked to a queue while egr_sched reads it, so the cells looked up for egr_sched are still current
  assign dequeue_cells = lookup_cells;

  // the linked queue's cells and tail are copied a cycle ahead, so the register enables are early;
  // the copy is stale after a dequeue of that queue or a new grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_queue_cells <= '0;
      op_queue_tail <= '0;
      op_fresh <= 1'b0;
    end else begin
      op_queue_cells <= queue_cells[op_queue];
      op_queue_tail <= queue_tail[op_queue];
      op_fresh <= op_valid && !grant_take && !append && !(dequeue && dequeue_index == op_queue);
    end
  end

  // never link behind a tail whose descriptor egr_sched may be reading
  assign op_reading = reading_valid && reading_queue == 7'(op_queue);
  assign op_ready = op_valid && op_fresh && !dequeue;
  assign append_empty = op_ready && op_queue_cells == '0;
  assign queue_link_valid = op_ready && op_queue_cells != '0 && !op_reading;
  assign append = append_empty || queue_link_take;
  assign cells_next = dequeue ? dequeue_cells - 10'd1 : op_queue_cells + op_cells;
  assign head_next = append_empty ? op_head : dequeue_next;

  for (genvar queue = 0; queue < SLOTS; queue++) begin : gen_queue
    if (queue < MQ_COUNT) begin : gen_used
      logic dequeued;
      logic linked;
      assign dequeued = dequeue && dequeue_index == QUEUE_BITS'(queue);
      assign linked = op_queue == QUEUE_BITS'(queue);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_head[queue] <= '0;
        end else if (dequeued || linked && append_empty) begin
          queue_head[queue] <= head_next;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_tail[queue] <= '0;
        end else if (linked && append) begin
          queue_tail[queue] <= op_tail;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_cells[queue] <= '0;
        end else if (dequeued || linked && append) begin
          queue_cells[queue] <= cells_next;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_boundary[queue] <= 1'b1;
        end else if (dequeued) begin
          queue_boundary[queue] <= dequeue_eof;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_header[queue] <= '0;
        end else if (header_write && cmd_index == QUEUE_BITS'(queue)) begin
          queue_header[queue] <= mq_cmd_header;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pending_head[queue] <= '0;
          pending_tail[queue] <= '0;
          pending_cells[queue] <= '0;
        end else if (frame_move && frame_in_queue == 7'(queue)) begin
          pending_head[queue] <= frame_in_head;
          pending_tail[queue] <= frame_in_tail;
          pending_cells[queue] <= frame_in_cells;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pending_valid[queue] <= 1'b0;
        end else if (frame_move && frame_in_queue == 7'(queue)) begin
          pending_valid[queue] <= 1'b1;
        end else if (grant_take && grant_index == QUEUE_BITS'(queue)) begin
          pending_valid[queue] <= 1'b0;
        end
      end

      assign queue_nonempty[queue] = queue_cells[queue] != '0;
    end else begin : gen_unused
      assign queue_head[queue] = '0;
      assign queue_tail[queue] = '0;
      assign queue_cells[queue] = '0;
      assign queue_header[queue] = '0;
      assign queue_boundary[queue] = 1'b1;
      assign pending_head[queue] = '0;
      assign pending_tail[queue] = '0;
      assign pending_cells[queue] = '0;
      assign pending_valid[queue] = 1'b0;
      assign queue_nonempty[queue] = 1'b0;
    end
  end

  assign mq_nonempty = queue_nonempty[MQ_COUNT-1:0];

  // discard input, the two sources take turns
  assign discard_push_ready = !discard_in_valid && !discard_turn;
  assign table_discard_ready = !discard_in_valid && discard_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_turn <= 1'b0;
      discard_in_valid <= 1'b0;
      discard_in_head <= '0;
      discard_in_tail <= '0;
      discard_in_cells <= '0;
    end else if (!discard_in_valid) begin
      discard_turn <= !discard_turn;
      if (discard_turn ? table_discard_valid : discard_push_valid) begin
        discard_in_valid <= 1'b1;
        discard_in_head <= discard_turn ? table_discard_head : discard_push_head;
        discard_in_tail <= discard_turn ? table_discard_tail : discard_push_tail;
        discard_in_cells <= discard_turn ? table_discard_cells[9:0] : discard_push_cells[9:0];
      end
    end else if (discard_append) begin
      discard_in_valid <= 1'b0;
    end
  end

  // discard list
  assign discard_append_empty = discard_in_valid && list_cells == '0;
  assign discard_link_valid = discard_in_valid && list_cells != '0 && !discard_reading_valid && !discard_dequeue_valid;
  assign discard_append = discard_append_empty || discard_link_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_head <= '0;
      list_tail <= '0;
      list_cells <= '0;
    end else begin
      if (discard_dequeue_valid) begin
        list_head <= discard_dequeue_next;
      end else if (discard_append_empty) begin
        list_head <= discard_in_head;
      end
      if (discard_append) begin
        list_tail <= discard_in_tail;
      end
      if (discard_append || discard_dequeue_valid) begin
        list_cells <= list_cells + (discard_append ? discard_in_cells : 10'd0) - 10'(discard_dequeue_valid);
      end
    end
  end

  assign discard_nonempty = list_cells != '0;
  assign discard_head = list_head;

  // linker, crossbar port 2
  linker #(
    .SLOT_COUNT (SLOT_COUNT)
  ) u_linker (
    .clk                (clk),
    .clk_free           (clk_free),
    .rst_n              (rst_n),
    .busy               (linker_busy),
    .queue_link_valid   (queue_link_valid),
    .queue_link_slot    (op_queue_tail),
    .queue_link_next    (op_head),
    .queue_link_take    (queue_link_take),
    .discard_link_valid (discard_link_valid),
    .discard_link_slot  (list_tail),
    .discard_link_next  (discard_in_head),
    .discard_link_take  (discard_link_take),
    .link_req_valid     (link_req_valid),
    .link_req_ready     (link_req_ready),
    .link_req_write     (link_req_write),
    .link_req_slot      (link_req_slot),
    .link_req_next      (link_req_next),
    .link_rsp_valid     (link_rsp_valid),
    .link_rsp_desc      (link_rsp_desc),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_bank           (req_bank),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_mask           (req_mask),
    .ret_valid          (ret_valid),
    .ret_data           (ret_data)
  );

  // head and header lookup, for egr_sched while it reads a queue, else for management
  assign cmd_open = mq_cmd_valid && !mq_cmd_ready;
  assign cmd_index = mq_cmd_queue[QUEUE_BITS-1:0];
  assign cmd_range = mq_cmd_queue < 7'(MQ_COUNT);
  assign cmd_lookup = cmd_open && !mq_cmd_write && !mq_reading_valid;
  assign lookup_index = mq_reading_valid ? mq_select[QUEUE_BITS-1:0] : cmd_index;
  assign lookup_load = mq_reading_valid || cmd_lookup;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mq_head <= '0;
      mq_header <= '0;
      lookup_cells <= '0;
      lookup_pending <= 1'b0;
      lookup_range <= 1'b0;
    end else if (lookup_load) begin
      mq_head <= queue_head[lookup_index];
      mq_header <= queue_header[lookup_index];
      lookup_cells <= queue_cells[lookup_index];
      lookup_pending <= pending_valid[lookup_index];
      lookup_range <= cmd_range;
    end
  end

  // header writes wait for a frame boundary and for egr_sched to leave the queue
  assign cmd_busy_queue = mq_reading_valid && mq_reading_queue == mq_cmd_queue || mq_dequeue_valid && mq_dequeue_queue == mq_cmd_queue || dequeue && dequeue_queue == cmd_index;
  assign cmd_boundary = queue_boundary[cmd_index] || !queue_nonempty[cmd_index];
  assign header_write = cmd_open && mq_cmd_write && cmd_range && cmd_boundary && !cmd_busy_queue;
  assign write_skip = cmd_open && mq_cmd_write && !cmd_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mq_cmd_ready <= 1'b0;
      mq_rsp_valid <= 1'b0;
    end else begin
      mq_cmd_ready <= cmd_lookup || header_write || write_skip;
      mq_rsp_valid <= cmd_lookup;
    end
  end

  assign mq_rsp_header = lookup_range ? mq_header : '0;
  assign mq_rsp_state = lookup_range ? {14'd0, lookup_cells == '0, lookup_pending, 6'd0, lookup_cells} : '0;

  assign active = frame_in_valid || pending_valid != '0 || op_valid || discard_in_valid || arbiter_busy || linker_busy || mq_cmd_ready || mq_rsp_valid || frame_push_valid || discard_push_valid || table_discard_valid || mq_dequeue_valid || discard_dequeue_valid || mq_cmd_valid || mq_reading_valid || dequeue_valid || reading_valid;

  // rules relied on
  assert property (@(posedge clk) mq_dequeue_valid |-> mq_dequeue_queue < 7'(MQ_COUNT) && mq_reading_valid && mq_select == mq_dequeue_queue);
  assert property (@(posedge clk) dequeue |-> dequeue_cells != '0);
  assert property (@(posedge clk) dequeue |-> dequeue_cells == queue_cells[dequeue_index]);
  assert property (@(posedge clk) discard_dequeue_valid |-> list_cells != '0);
  assert property (@(posedge clk) mq_reading_valid |-> mq_select < 7'(MQ_COUNT) && mq_reading_queue == mq_select);
  assert property (@(posedge clk) frame_in_valid |-> frame_in_range && frame_in_cells != '0);
  assert property (@(posedge clk) frame_push_valid |-> frame_push_cells <= 11'(SLOT_COUNT - 2));
  assert property (@(posedge clk) discard_push_valid |-> discard_push_cells <= 11'(SLOT_COUNT - 2) && discard_push_cells != '0);
  assert property (@(posedge clk) table_discard_valid |-> table_discard_cells <= 11'(SLOT_COUNT - 2) && table_discard_cells != '0);
  assert property (@(posedge clk) grant_take |-> grant_queue < 7'(MQ_COUNT) && pending_valid[grant_index]);
  assert property (@(posedge clk) list_cells <= 10'(SLOT_COUNT - 2));

endmodule
