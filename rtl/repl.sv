module repl #(
  parameter int SLOT_COUNT = 1024,
  localparam int SLOT_BITS = $clog2(SLOT_COUNT)
) (
  input  logic        clk,
  input  logic        leaf0_ram_clk,
  input  logic        leaf1_ram_clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        edge_rst_n,
  output logic        active,

  input  logic        repl_push_valid,
  input  logic [SLOT_BITS-1:0] repl_push_slot,
  input  logic [9:0]  repl_push_base,
  input  logic [10:0] repl_push_count,

  output logic        link_req_valid,
  input  logic        link_req_ready,
  output logic        link_req_write,
  output logic [SLOT_BITS-1:0] link_req_slot,
  output logic [SLOT_BITS-1:0] link_req_next,
  input  logic        link_rsp_valid,
  input  logic [63:0] link_rsp_desc,

  output logic        copy_valid,
  input  logic        copy_ready,
  output logic [SLOT_BITS-1:0] copy_slot,
  output logic [31:0] copy_leaf,
  output logic        copy_last,

  input  logic        leaf_req_valid,
  output logic        leaf_req_ready,
  input  logic        leaf_req_write,
  input  logic [9:0]  leaf_req_index,
  input  logic [31:0] leaf_req_data,
  output logic        leaf_rsp_valid,
  output logic [31:0] leaf_rsp_data
);

  localparam int COPY_DEPTH = 8;

  // wait list
  logic [SLOT_BITS:0] list_count;
  logic [SLOT_BITS-1:0] list_head;
  logic [SLOT_BITS-1:0] list_tail;
  logic        head_valid;
  logic        head_known;
  logic [9:0]  head_base;
  logic [10:0] head_count;

  // link requests
  logic [1:0]  write_used;
  logic [SLOT_BITS-1:0] write_slot [2];
  logic [SLOT_BITS-1:0] write_next [2];
  logic        read_pending;
  logic [SLOT_BITS-1:0] read_slot;
  logic        read_sets_head;

  // walker
  logic        walk_active;
  logic [SLOT_BITS-1:0] walk_slot;
  logic [9:0]  walk_index;
  logic [10:0] walk_left;

  // leaf tables
  logic        leaf_pending;
  logic        leaf_write;
  logic [9:0]  leaf_index;
  logic [31:0] leaf_data;
  logic        stage1_valid;
  logic        stage1_mgmt;
  logic        stage1_table;
  logic [SLOT_BITS-1:0] stage1_slot;
  logic        stage1_last;
  logic        stage2_valid;
  logic        stage2_mgmt;
  logic        stage2_table;
  logic [SLOT_BITS-1:0] stage2_slot;
  logic        stage2_last;
  logic [31:0] leaf_out0;
  logic [31:0] leaf_out1;
  logic [31:0] rdata0;
  logic [31:0] rdata1;

  // copy queue
  logic [3:0]  copy_credit;
  logic [3:0]  queue_count;
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [SLOT_BITS-1:0] queue_slot [COPY_DEPTH];
  logic [31:0] queue_leaf [COPY_DEPTH];
  logic        queue_last [COPY_DEPTH];

  logic        take;
  logic        take_read;
  logic        take_walk;
  logic        push_empty;
  logic        push_link;
  logic        write_load;
  logic        write_position;
  logic        read_load;
  logic        request_free;
  logic        walk_start;
  logic [SLOT_BITS-1:0] start_slot;
  logic [9:0]  start_base;
  logic [10:0] start_count;
  logic [10:0] push_count;
  logic        issue;
  logic        sram_access;
  logic        sram_write;
  logic        table_write;
  logic [9:0]  sram_index;
  logic        queue_push;
  logic        queue_pop;
  logic [31:0] stage2_leaf;

  // leaf counts above 1024 act as 1024
  assign push_count = repl_push_count > 11'd1024 ? 11'd1024 : repl_push_count;

  // taking the head
  assign request_free = !link_req_valid || link_req_ready;
  assign take = list_count != '0 && head_valid && !walk_active && !read_pending && (head_known && list_count == (SLOT_BITS + 1)'(1) || write_used == '0 && request_free);
  assign take_read = take && !(head_known && list_count == (SLOT_BITS + 1)'(1));
  assign take_walk = take && !take_read;

  // pushes
  assign push_empty = repl_push_valid && (list_count == '0 || take && list_count == (SLOT_BITS + 1)'(1));
  assign push_link = repl_push_valid && !push_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
      list_head <= '0;
      list_tail <= '0;
      head_valid <= 1'b0;
      head_known <= 1'b0;
      head_base <= '0;
      head_count <= '0;
    end else begin
      list_count <= list_count - (SLOT_BITS + 1)'(take) + (SLOT_BITS + 1)'(repl_push_valid);
      if (push_empty) begin
        list_head <= repl_push_slot;
        list_tail <= repl_push_slot;
        head_valid <= 1'b1;
        head_known <= 1'b1;
        head_base <= repl_push_base;
        head_count <= push_count;
      end else begin
        if (push_link) begin
          list_tail <= repl_push_slot;
        end
        if (take) begin
          head_valid <= 1'b0;
        end else if (read_pending && link_rsp_valid && read_sets_head) begin
          list_head <= link_rsp_desc[SLOT_BITS-1:0];
          head_valid <= 1'b1;
          head_known <= 1'b0;
        end
      end
    end
  end

  // link writes wait in order, ahead of any read
  assign write_load = write_used != '0 && request_free;
  assign write_position = write_used[1] || write_used[0] && !write_load;
  assign read_load = take_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_used <= '0;
      write_slot[0] <= '0;
      write_slot[1] <= '0;
      write_next[0] <= '0;
      write_next[1] <= '0;
    end else begin
      write_used <= write_used - 2'(write_load) + 2'(push_link);
      if (write_load) begin
        write_slot[0] <= write_slot[1];
        write_next[0] <= write_next[1];
      end
      if (push_link) begin
        write_slot[write_position] <= list_tail;
        write_next[write_position] <= repl_push_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_req_valid <= 1'b0;
      link_req_write <= 1'b0;
      link_req_slot <= '0;
      link_req_next <= '0;
    end else begin
      if (write_load) begin
        link_req_valid <= 1'b1;
        link_req_write <= 1'b1;
        link_req_slot <= write_slot[0];
        link_req_next <= write_next[0];
      end else if (read_load) begin
        link_req_valid <= 1'b1;
        link_req_write <= 1'b0;
        link_req_slot <= list_head;
        link_req_next <= '0;
      end else if (link_req_ready) begin
        link_req_valid <= 1'b0;
      end
    end
  end

  // one descriptor read at a time, answered in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_slot <= '0;
      read_sets_head <= 1'b0;
    end else if (take_read) begin
      read_pending <= 1'b1;
      read_slot <= list_head;
      read_sets_head <= list_count != (SLOT_BITS + 1)'(1);
    end else if (link_rsp_valid) begin
      read_pending <= 1'b0;
    end
  end

  // walker; a cell whose descriptor is read starts only when the read returns, so every link write to its slot
  // queued before the take has reached the buffer before the slot can be freed
  assign walk_start = take_walk || read_pending && link_rsp_valid;
  assign start_slot = take_walk ? list_head : read_slot;
  assign start_base = take_walk ? head_base : link_rsp_desc[SLOT_BITS+10:SLOT_BITS+1];
  assign start_count = take_walk ? head_count : link_rsp_desc[SLOT_BITS+21:SLOT_BITS+11] > 11'd1024 ? 11'd1024 : link_rsp_desc[SLOT_BITS+21:SLOT_BITS+11];
  assign issue = walk_active && !leaf_pending && copy_credit != 4'(COPY_DEPTH);

  // the walker, the management access and the credit drive the leaf tables' pins, so they are cleared by a reset
  // that falls at a clock edge: an asynchronous clear would move those pins between edges, and a write under way
  // could then land on any leaf
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      walk_active <= 1'b0;
      walk_slot <= '0;
      walk_index <= '0;
      walk_left <= '0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_slot <= start_slot;
      walk_index <= start_base;
      walk_left <= start_count;
    end else if (issue) begin
      walk_active <= walk_left != 11'd1;
      walk_index <= walk_index + 10'd1;
      walk_left <= walk_left - 11'd1;
    end
  end

  // management access, one cycle after its handshake
  assign leaf_req_ready = !leaf_pending;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      leaf_pending <= 1'b0;
      leaf_write <= 1'b0;
      leaf_index <= '0;
      leaf_data <= '0;
    end else if (leaf_req_valid && !leaf_pending) begin
      leaf_pending <= 1'b1;
      leaf_write <= leaf_req_write;
      leaf_index <= leaf_req_index;
      leaf_data <= leaf_req_data;
    end else begin
      leaf_pending <= 1'b0;
    end
  end

  // leaf tables; a write that the reset stops at the pin becomes a read of its leaf, and nothing takes its data
  assign sram_access = leaf_pending || issue;
  assign sram_write = leaf_pending && leaf_write;
  assign table_write = sram_write && edge_rst_n;
  assign sram_index = leaf_pending ? leaf_index : walk_index;

  ram_512x32 u_leaf0 (
    .clk    (leaf0_ram_clk),
    .enable (sram_access && !sram_index[0]),
    .write  (table_write),
    .read   (!table_write),
    .addr   (sram_index[9:1]),
    .wdata  (leaf_data),
    .mask   ('1),
    .rdata  (rdata0)
  );

  ram_512x32 u_leaf1 (
    .clk    (leaf1_ram_clk),
    .enable (sram_access && sram_index[0]),
    .write  (table_write),
    .read   (!table_write),
    .addr   (sram_index[9:1]),
    .wdata  (leaf_data),
    .mask   ('1),
    .rdata  (rdata1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_mgmt <= 1'b0;
      stage1_table <= 1'b0;
      stage1_slot <= '0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_mgmt <= 1'b0;
      stage2_table <= 1'b0;
      stage2_slot <= '0;
      stage2_last <= 1'b0;
    end else begin
      stage1_valid <= sram_access && !sram_write;
      stage1_mgmt <= leaf_pending;
      stage1_table <= sram_index[0];
      stage1_slot <= walk_slot;
      stage1_last <= walk_left == 11'd1;
      stage2_valid <= stage1_valid;
      stage2_mgmt <= stage1_mgmt;
      stage2_table <= stage1_table;
      stage2_slot <= stage1_slot;
      stage2_last <= stage1_last;
    end
  end

  // output registers at the macro pins, loaded only after a read of their own table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_out0 <= '0;
    end else if (stage1_valid && !stage1_table) begin
      leaf_out0 <= rdata0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_out1 <= '0;
    end else if (stage1_valid && stage1_table) begin
      leaf_out1 <= rdata1;
    end
  end

  assign stage2_leaf = stage2_table ? leaf_out1 : leaf_out0;
  assign leaf_rsp_valid = stage2_valid && stage2_mgmt;
  assign leaf_rsp_data = stage2_leaf;

  // copy queue; the credit counts queued copies and walker reads in flight
  assign queue_push = stage2_valid && !stage2_mgmt;
  assign queue_pop = copy_valid && copy_ready;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      copy_credit <= '0;
    end else begin
      copy_credit <= copy_credit + 4'(issue) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
      queue_write <= queue_write + 3'(queue_push);
      queue_read <= queue_read + 3'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < COPY_DEPTH; entry++) begin : gen_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_slot[entry] <= '0;
        queue_leaf[entry] <= '0;
        queue_last[entry] <= 1'b0;
      end else if (queue_push && queue_write == 3'(entry)) begin
        queue_slot[entry] <= stage2_slot;
        queue_leaf[entry] <= stage2_leaf;
        queue_last[entry] <= stage2_last;
      end
    end
  end

  assign copy_valid = queue_count != '0;
  assign copy_slot = queue_slot[queue_read];
  assign copy_leaf = queue_leaf[queue_read];
  assign copy_last = queue_last[queue_read];

  assign active = list_count != '0 || walk_active || read_pending || write_used != '0 || link_req_valid || leaf_pending || stage1_valid || stage2_valid || queue_count != '0 || repl_push_valid || leaf_req_valid || link_rsp_valid;

  // rules relied on
  assert property (@(posedge clk) repl_push_valid |-> repl_push_count != '0);
  assert property (@(posedge clk) push_link && write_used == 2'd2 |-> write_load);
  assert property (@(posedge clk) link_rsp_valid |-> read_pending);
  assert property (@(posedge clk) list_count <= (SLOT_BITS + 1)'(SLOT_COUNT));
  assert property (@(posedge clk) disable iff (!rst_n) copy_credit <= 4'(COPY_DEPTH));

endmodule
