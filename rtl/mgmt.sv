module mgmt #(
  parameter int MQ_COUNT = 64,
  parameter int SLOT_COUNT = 1024,
  localparam int SLOT_BITS = $clog2(SLOT_COUNT)
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  output logic        active,

  input  logic        mgmt_push_valid,
  output logic        mgmt_push_ready,
  input  logic [SLOT_BITS-1:0] mgmt_push_slot,

  output logic        req_valid,
  output logic        req_write,
  output logic [2:0]  req_bank,
  output logic [SLOT_BITS-1:0] req_addr,
  output logic [63:0] req_wdata,
  output logic [63:0] req_mask,
  input  logic        ret_valid,
  input  logic [63:0] ret_data,

  output logic        reply_valid,
  input  logic        reply_ready,
  output logic [SLOT_BITS-1:0] reply_slot,

  output logic        tbl_req_valid,
  input  logic        tbl_req_ready,
  output logic        tbl_req_write,
  output logic [8:0]  tbl_req_conn,
  output logic [31:0] tbl_req_config,
  input  logic        tbl_rsp_valid,
  input  logic [63:0] tbl_rsp_entry,

  output logic        leaf_req_valid,
  input  logic        leaf_req_ready,
  output logic        leaf_req_write,
  output logic [9:0]  leaf_req_index,
  output logic [31:0] leaf_req_data,
  input  logic        leaf_rsp_valid,
  input  logic [31:0] leaf_rsp_data,

  output logic        mq_cmd_valid,
  input  logic        mq_cmd_ready,
  output logic        mq_cmd_write,
  output logic [6:0]  mq_cmd_queue,
  output logic [31:0] mq_cmd_header,
  input  logic        mq_rsp_valid,
  input  logic [31:0] mq_rsp_header,
  input  logic [31:0] mq_rsp_state,

  input  logic [SLOT_BITS:0] free_count,
  input  logic        fifo_reset,
  input  logic        table_ready,
  output logic        fabric_reset_req,

  output logic [9:0]  ctrl_threshold,
  output logic [10:0] ctrl_frame_limit,
  output logic [3:0]  ctrl_reply_port,
  output logic [3:0]  ctrl_age_period,
  output logic        ctrl_efci_enable,
  output logic        ctrl_clp_discard,

  input  logic        cnt_accepted,
  input  logic        cnt_drop_disabled,
  input  logic        cnt_drop_framing,
  input  logic        cnt_drop_no_slot,
  input  logic        cnt_drop_discard,
  input  logic        cnt_drop_no_leaf,
  input  logic        cnt_frames_discarded,
  input  logic        cnt_table_frames_discarded,
  input  logic        cnt_frames_aged,
  input  logic        cnt_frames_merged,
  input  logic        cnt_cells_sent,
  input  logic        cnt_mgmt_cells,
  input  logic        cnt_egress_lost,
  input  logic        cnt_cells_marked
);

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_CONN_READ = 4'd1;
  localparam logic [3:0] OP_CONN_WRITE = 4'd2;
  localparam logic [3:0] OP_LEAF_READ = 4'd3;
  localparam logic [3:0] OP_LEAF_WRITE = 4'd4;
  localparam logic [3:0] OP_MQ_READ = 4'd5;
  localparam logic [3:0] OP_MQ_WRITE = 4'd6;
  localparam logic [3:0] OP_CNT_READ = 4'd7;
  localparam logic [3:0] OP_CTRL_READ = 4'd8;
  localparam logic [3:0] OP_CTRL_WRITE = 4'd9;
  localparam logic [3:0] OP_BUF_READ = 4'd10;
  localparam logic [3:0] OP_FABRIC_RESET = 4'd11;
  localparam logic [3:0] OP_FREE_READ = 4'd12;

  localparam logic [6:0] FABRIC_HOLD_CYCLES = 7'd64;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_FETCH,
    STEP_EXEC,
    STEP_WAIT,
    STEP_STORE,
    STEP_WRITE,
    STEP_PUSH
  } step_t;

  step_t step;

  // crossbar phase copy
  // requester 3 owns banks phase and phase + 4 in the next cycle
  logic [1:0] phase;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // queues of management slots and of replies
  logic       cell_valid;
  logic       cell_take;
  logic [SLOT_BITS-1:0] cell_next_slot;
  logic       reply_push;

  mgmt_slot_queue #(
    .SLOT_COUNT (SLOT_COUNT)
  ) u_cell_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (mgmt_push_valid),
    .push_ready (mgmt_push_ready),
    .push_slot  (mgmt_push_slot),
    .pop_valid  (cell_valid),
    .pop_ready  (cell_take),
    .pop_slot   (cell_next_slot)
  );

  logic       reply_room;
  logic [SLOT_BITS-1:0] cell_slot;

  mgmt_slot_queue #(
    .SLOT_COUNT (SLOT_COUNT)
  ) u_reply_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (reply_push),
    .push_ready (reply_room),
    .push_slot  (cell_slot),
    .pop_valid  (reply_valid),
    .pop_ready  (reply_ready),
    .pop_slot   (reply_slot)
  );

  assign cell_take = (step == STEP_IDLE);
  assign reply_push = (step == STEP_PUSH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_slot <= '0;
    end else if (cell_take && cell_valid) begin
      cell_slot <= cell_next_slot;
    end
  end

  // cell words
  logic [31:0]       cell_header;
  logic [11:0][31:0] payload;
  logic [31:0]       cell_trailer;

  // command in execution
  logic [1:0]  command_index;
  logic [3:0]  opcode;
  logic [13:0] argument;
  logic [31:0] data_high;
  logic [31:0] data_low;

  always_comb begin
    case (command_index)
      2'd0: {opcode, argument, data_high, data_low} = {payload[0][31:28], payload[0][13:0], payload[1], payload[2]};
      2'd1: {opcode, argument, data_high, data_low} = {payload[3][31:28], payload[3][13:0], payload[4], payload[5]};
      2'd2: {opcode, argument, data_high, data_low} = {payload[6][31:28], payload[6][13:0], payload[7], payload[8]};
      default: {opcode, argument, data_high, data_low} = {payload[9][31:28], payload[9][13:0], payload[10], payload[11]};
    endcase
  end

  // control register
  logic [31:0] ctrl_word;
  logic        ctrl_load;

  assign ctrl_word = {1'b0, ctrl_clp_discard, ctrl_efci_enable, ctrl_age_period, ctrl_reply_port, ctrl_frame_limit, ctrl_threshold};
  assign ctrl_load = (step == STEP_EXEC) && (opcode == OP_CTRL_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_threshold <= 10'd32;
      ctrl_frame_limit <= 11'd0;
      ctrl_reply_port <= 4'd0;
      ctrl_age_period <= 4'd8;
      ctrl_efci_enable <= 1'b0;
      ctrl_clp_discard <= 1'b0;
    end else if (ctrl_load) begin
      ctrl_threshold <= data_low[9:0];
      ctrl_frame_limit <= data_low[20:10];
      ctrl_reply_port <= data_low[24:21];
      ctrl_age_period <= data_low[28:25];
      ctrl_efci_enable <= data_low[29];
      ctrl_clp_discard <= data_low[30];
    end
  end

  // counters
  logic [31:0] counter_value;

  mgmt_counters u_counters (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .cnt_accepted               (cnt_accepted),
    .cnt_drop_disabled          (cnt_drop_disabled),
    .cnt_drop_framing           (cnt_drop_framing),
    .cnt_drop_no_slot           (cnt_drop_no_slot),
    .cnt_drop_discard           (cnt_drop_discard),
    .cnt_drop_no_leaf           (cnt_drop_no_leaf),
    .cnt_frames_discarded       (cnt_frames_discarded),
    .cnt_table_frames_discarded (cnt_table_frames_discarded),
    .cnt_frames_aged            (cnt_frames_aged),
    .cnt_frames_merged          (cnt_frames_merged),
    .cnt_cells_sent             (cnt_cells_sent),
    .cnt_mgmt_cells             (cnt_mgmt_cells),
    .cnt_egress_lost            (cnt_egress_lost),
    .cnt_cells_marked           (cnt_cells_marked),
    .read_index                 (argument[3:0]),
    .read_data                  (counter_value)
  );

  // immediate commands
  logic        queue_in_range;
  logic        immediate;
  logic        immediate_error;
  logic [31:0] immediate_high;
  logic [31:0] immediate_low;

  assign queue_in_range = (int'(argument[6:0]) < MQ_COUNT);

  always_comb begin
    immediate = 1'b1;
    immediate_error = 1'b0;
    immediate_high = 32'd0;
    immediate_low = data_low;
    case (opcode)
      OP_NOP: begin
        immediate_high = data_high;
      end
      OP_CNT_READ: begin
        immediate_low = counter_value;
      end
      OP_CTRL_READ: begin
        immediate_low = ctrl_word;
      end
      OP_CTRL_WRITE: begin
        immediate_low = {1'b0, data_low[30:0]};
      end
      OP_FREE_READ: begin
        immediate_low = 32'(free_count);
      end
      OP_MQ_READ,
      OP_MQ_WRITE: begin
        immediate = !queue_in_range;
        immediate_error = 1'b1;
        immediate_high = data_high;
      end
      OP_CONN_READ,
      OP_CONN_WRITE,
      OP_LEAF_READ,
      OP_LEAF_WRITE,
      OP_BUF_READ,
      OP_FABRIC_RESET: begin
        immediate = 1'b0;
      end
      default: begin
        immediate_error = 1'b1;
        immediate_high = data_high;
      end
    endcase
  end

  // requests to the other units, each held until taken
  logic launch;

  assign launch = (step == STEP_EXEC) && !immediate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req_valid <= 1'b0;
      mq_cmd_valid <= 1'b0;
    end else begin
      if (launch && ((opcode == OP_CONN_READ) || (opcode == OP_CONN_WRITE))) begin
        tbl_req_valid <= 1'b1;
      end else if (tbl_req_ready) begin
        tbl_req_valid <= 1'b0;
      end
      if (launch && ((opcode == OP_MQ_READ) || (opcode == OP_MQ_WRITE))) begin
        mq_cmd_valid <= 1'b1;
      end else if (mq_cmd_ready) begin
        mq_cmd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req_write <= 1'b0;
      tbl_req_conn <= '0;
      tbl_req_config <= '0;
      mq_cmd_write <= 1'b0;
      mq_cmd_queue <= '0;
      mq_cmd_header <= '0;
    end else if (launch) begin
      tbl_req_write <= (opcode == OP_CONN_WRITE);
      tbl_req_conn <= argument[8:0];
      tbl_req_config <= data_low;
      mq_cmd_write <= (opcode == OP_MQ_WRITE);
      mq_cmd_queue <= argument[6:0];
      mq_cmd_header <= data_low;
    end
  end

  // the leaf request is cleared by the edge-aligned reset, as the registers in repl that take it, so that it holds
  // still between edges. A request loaded at the edge at which rst_n falls can mix old and new bits, and the leaf
  // tables' write pin is closed by the time it gets there
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      leaf_req_valid <= 1'b0;
      leaf_req_write <= 1'b0;
      leaf_req_index <= '0;
      leaf_req_data <= '0;
    end else begin
      if (launch && ((opcode == OP_LEAF_READ) || (opcode == OP_LEAF_WRITE))) begin
        leaf_req_valid <= 1'b1;
      end else if (leaf_req_ready) begin
        leaf_req_valid <= 1'b0;
      end
      if (launch) begin
        leaf_req_write <= (opcode == OP_LEAF_WRITE);
        leaf_req_index <= argument[9:0];
        leaf_req_data <= data_low;
      end
    end
  end

  // fabric reset
  logic       fabric_waiting;
  logic [6:0] fabric_count;
  logic       fabric_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_reset_req <= 1'b0;
      fabric_waiting <= 1'b0;
      fabric_count <= '0;
    end else if (launch && (opcode == OP_FABRIC_RESET)) begin
      fabric_reset_req <= 1'b1;
      fabric_count <= '0;
    end else if (fabric_reset_req) begin
      fabric_count <= fabric_count + 7'd1;
      if (fabric_count == FABRIC_HOLD_CYCLES - 7'd1) begin
        fabric_reset_req <= 1'b0;
        fabric_waiting <= 1'b1;
      end
    end else if (fabric_done) begin
      fabric_waiting <= 1'b0;
    end
  end

  // the reply also waits for the table walk that the reset starts in conn_table
  assign fabric_done = fabric_waiting && !fifo_reset && table_ready;

  // buffer reads and writes through crossbar port 3
  logic [7:0] fetch_todo;
  logic [7:0] write_todo;
  logic [2:0] returns_left;
  logic       buffer_wait;
  logic [2:0] buffer_bank;
  logic [SLOT_BITS-1:0] buffer_slot;
  logic       pick_valid;
  logic       pick_write;
  logic       pick_buffer;
  logic [2:0] pick_bank;
  logic [SLOT_BITS-1:0] pick_addr;
  logic [7:0] pick_fetch_clear;
  logic [7:0] pick_write_clear;

  always_comb begin
    pick_valid = 1'b0;
    pick_write = 1'b0;
    pick_buffer = 1'b0;
    pick_bank = {1'b0, phase};
    pick_addr = cell_slot;
    pick_fetch_clear = '0;
    pick_write_clear = '0;
    if ((step == STEP_FETCH) && fetch_todo[{1'b0, phase}]) begin
      pick_valid = 1'b1;
      pick_fetch_clear[{1'b0, phase}] = 1'b1;
    end else if ((step == STEP_FETCH) && fetch_todo[{1'b1, phase}]) begin
      pick_valid = 1'b1;
      pick_bank = {1'b1, phase};
      pick_fetch_clear[{1'b1, phase}] = 1'b1;
    end else if ((step == STEP_WRITE) && write_todo[{1'b0, phase}]) begin
      pick_valid = 1'b1;
      pick_write = 1'b1;
      pick_write_clear[{1'b0, phase}] = 1'b1;
    end else if ((step == STEP_WRITE) && write_todo[{1'b1, phase}]) begin
      pick_valid = 1'b1;
      pick_write = 1'b1;
      pick_bank = {1'b1, phase};
      pick_write_clear[{1'b1, phase}] = 1'b1;
    end else if (buffer_wait && (buffer_bank[1:0] == phase)) begin
      pick_valid = 1'b1;
      pick_buffer = 1'b1;
      pick_bank = buffer_bank;
      pick_addr = buffer_slot;
    end
  end

  logic [63:0] pick_wdata;

  always_comb begin
    case (pick_bank)
      3'd0: pick_wdata = {cell_header, payload[0]};
      3'd1: pick_wdata = {payload[1], payload[2]};
      3'd2: pick_wdata = {payload[3], payload[4]};
      3'd3: pick_wdata = {payload[5], payload[6]};
      3'd4: pick_wdata = {payload[7], payload[8]};
      3'd5: pick_wdata = {payload[9], payload[10]};
      default: pick_wdata = {payload[11], cell_trailer};
    endcase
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
      req_write <= 1'b0;
      req_bank <= '0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (pick_valid) begin
      req_write <= pick_write;
      req_bank <= pick_bank;
      req_addr <= pick_addr;
      req_wdata <= pick_wdata;
    end
  end

  // only whole bank words are written
  assign req_mask = '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_todo <= '0;
      write_todo <= '0;
    end else if ((step == STEP_IDLE) && cell_valid) begin
      fetch_todo <= 8'h7f;
    end else if ((step == STEP_STORE) && (command_index == 2'd3)) begin
      write_todo <= 8'h7f;
    end else begin
      fetch_todo <= fetch_todo & ~pick_fetch_clear;
      write_todo <= write_todo & ~pick_write_clear;
    end
  end

  // return path
  logic buffer_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_request <= 1'b0;
    end else begin
      buffer_request <= pick_buffer;
    end
  end

  logic [2:0]      tag_valid;
  logic [2:0]      tag_buffer;
  logic [2:0][2:0] tag_bank;
  logic            return_valid;
  logic            return_buffer;
  logic [2:0]      return_bank;
  logic [63:0]     return_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_buffer <= '0;
      tag_bank <= '0;
      return_valid <= 1'b0;
      return_buffer <= 1'b0;
      return_bank <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], req_valid && !req_write};
      tag_buffer <= {tag_buffer[1:0], buffer_request};
      tag_bank <= {tag_bank[1:0], req_bank};
      return_valid <= ret_valid;
      return_buffer <= tag_buffer[2];
      return_bank <= tag_bank[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_data <= '0;
    end else if (ret_valid) begin
      return_data <= ret_data;
    end
  end

  logic fetch_return;

  assign fetch_return = return_valid && !return_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returns_left <= '0;
    end else if ((step == STEP_IDLE) && cell_valid) begin
      returns_left <= 3'd7;
    end else if (fetch_return) begin
      returns_left <= returns_left - 3'd1;
    end
  end

  // latency of a buffer read, counted from its request register to its return register
  logic [3:0] latency_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_count <= '0;
    end else if (pick_buffer) begin
      latency_count <= '0;
    end else if (latency_count != 4'd15) begin
      latency_count <= latency_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_wait <= 1'b0;
      buffer_bank <= '0;
      buffer_slot <= '0;
    end else if (launch && (opcode == OP_BUF_READ)) begin
      buffer_wait <= 1'b1;
      buffer_bank <= argument[11:9];
      // slot bit 9 is argument bit 13, a bit that release 2.3 ignores
      buffer_slot <= argument[12] ? cell_slot : {argument[13], argument[8:0]};
    end else if (pick_buffer) begin
      buffer_wait <= 1'b0;
    end
  end

  // results of waiting commands
  logic        response_due;
  logic        wait_done;
  logic [31:0] wait_high;
  logic [31:0] wait_low;
  logic [3:0]  wait_latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_due <= 1'b0;
    end else if (launch) begin
      response_due <= (opcode != OP_LEAF_WRITE) && (opcode != OP_MQ_WRITE) && (opcode != OP_FABRIC_RESET);
    end else if (tbl_rsp_valid || leaf_rsp_valid || mq_rsp_valid || (return_valid && return_buffer)) begin
      response_due <= 1'b0;
    end
  end

  always_comb begin
    wait_done = 1'b0;
    wait_high = 32'd0;
    wait_low = data_low;
    wait_latency = 4'd0;
    case (opcode)
      OP_CONN_READ,
      OP_CONN_WRITE: begin
        wait_done = tbl_rsp_valid;
        wait_high = tbl_rsp_entry[63:32];
        wait_low = tbl_rsp_entry[31:0];
      end
      OP_LEAF_READ: begin
        wait_done = leaf_rsp_valid;
        wait_low = leaf_rsp_data;
      end
      OP_LEAF_WRITE: begin
        wait_done = leaf_req_valid && leaf_req_ready;
      end
      OP_MQ_READ: begin
        wait_done = mq_rsp_valid;
        wait_high = mq_rsp_state;
        wait_low = mq_rsp_header;
      end
      OP_MQ_WRITE: begin
        wait_done = mq_cmd_valid && mq_cmd_ready;
        wait_high = data_high;
      end
      OP_BUF_READ: begin
        wait_done = return_valid && return_buffer;
        wait_high = return_data[63:32];
        wait_low = return_data[31:0];
        wait_latency = latency_count;
      end
      default: begin
        wait_done = fabric_done;
        wait_high = data_high;
      end
    endcase
  end

  // reply of the command
  logic [31:0] result_high;
  logic [31:0] result_low;
  logic        result_error;
  logic [3:0]  result_latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_high <= '0;
      result_low <= '0;
      result_error <= 1'b0;
      result_latency <= '0;
    end else if ((step == STEP_EXEC) && immediate) begin
      result_high <= immediate_high;
      result_low <= immediate_low;
      result_error <= immediate_error;
      result_latency <= 4'd0;
    end else if ((step == STEP_WAIT) && wait_done) begin
      result_high <= wait_high;
      result_low <= wait_low;
      result_error <= 1'b0;
      result_latency <= wait_latency;
    end
  end

  // cell words from the buffer, and the replies written over the commands
  logic store_reply;

  assign store_reply = (step == STEP_STORE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_header <= '0;
      cell_trailer <= '0;
    end else if (fetch_return && (return_bank == 3'd0)) begin
      cell_header <= return_data[63:32];
    end else if (fetch_return && (return_bank == 3'd6)) begin
      cell_trailer <= return_data[31:0];
    end
  end

  for (genvar word = 0; word < 12; word++) begin : gen_payload
    localparam logic [2:0] BANK = 3'((word + 1) / 2);
    localparam logic [1:0] COMMAND = 2'(word / 3);
    localparam int PART = word % 3;

    logic [31:0] fetched;
    logic [31:0] replied;

    if (word % 2 == 1) begin : gen_high
      assign fetched = return_data[63:32];
    end else begin : gen_low
      assign fetched = return_data[31:0];
    end

    if (PART == 0) begin : gen_command
      assign replied = {payload[word][31:28], 1'b1, result_error, result_latency, payload[word][21:0]};
    end else if (PART == 1) begin : gen_data_high
      assign replied = result_high;
    end else begin : gen_data_low
      assign replied = result_low;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        payload[word] <= '0;
      end else if (fetch_return && (return_bank == BANK)) begin
        payload[word] <= fetched;
      end else if (store_reply && (command_index == COMMAND)) begin
        payload[word] <= replied;
      end
    end
  end

  // command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      command_index <= '0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (cell_valid) begin
            step <= STEP_FETCH;
          end
        end
        STEP_FETCH: begin
          if ((fetch_todo == 8'd0) && (returns_left == 3'd0)) begin
            step <= STEP_EXEC;
            command_index <= 2'd0;
          end
        end
        STEP_EXEC: begin
          step <= immediate ? STEP_STORE : STEP_WAIT;
        end
        STEP_WAIT: begin
          if (wait_done) begin
            step <= STEP_STORE;
          end
        end
        STEP_STORE: begin
          if (command_index == 2'd3) begin
            step <= STEP_WRITE;
          end else begin
            step <= STEP_EXEC;
            command_index <= command_index + 2'd1;
          end
        end
        STEP_WRITE: begin
          if (write_todo == 8'd0) begin
            step <= STEP_PUSH;
          end
        end
        default: begin
          if (reply_room) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  assign active = cell_valid || reply_valid || mgmt_push_valid || (step != STEP_IDLE) || req_valid
               || (|tag_valid) || return_valid || ret_valid || buffer_request || fabric_reset_req || fabric_waiting
               || tbl_rsp_valid || leaf_rsp_valid || mq_rsp_valid
               || cnt_accepted || cnt_drop_disabled || cnt_drop_framing || cnt_drop_no_slot || cnt_drop_discard
               || cnt_drop_no_leaf || cnt_frames_discarded || cnt_table_frames_discarded || cnt_frames_aged
               || cnt_frames_merged || cnt_cells_sent || cnt_mgmt_cells || cnt_egress_lost;

  // rules relied on
  logic tag_valid_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_last <= 1'b0;
    end else begin
      tag_valid_last <= tag_valid[2];
    end
  end

  assert property (@(posedge clk) req_valid |-> (req_bank[1:0] == phase + 2'd3));
  assert property (@(posedge clk) req_valid && req_write |-> (req_bank != 3'd7));
  assert property (@(posedge clk) return_valid == tag_valid_last);
  assert property (@(posedge clk) tbl_rsp_valid || leaf_rsp_valid || mq_rsp_valid |-> response_due);
  assert property (@(posedge clk) launch |-> sync_rst_n);

endmodule
