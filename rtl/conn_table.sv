module conn_table #(
  parameter int MQ_COUNT = 64,
  parameter int SLOT_COUNT = 1024,
  localparam int SLOT_BITS = $clog2(SLOT_COUNT)
) (
  input  logic        clk,
  input  logic        ram_clk,
  input  logic        rst_n,
  output logic        active,
  output logic        table_ready,
  input  logic        fifo_reset,

  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [8:0]  lookup_conn,
  output logic        entry_valid,
  output logic [29:0] entry_config,
  output logic [31:0] entry_state,

  input  logic        release_valid,
  output logic        release_ready,
  input  logic [8:0]  release_conn,
  input  logic        release_write,
  input  logic [31:0] release_state,

  input  logic        tbl_req_valid,
  output logic        tbl_req_ready,
  input  logic        tbl_req_write,
  input  logic [8:0]  tbl_req_conn,
  input  logic [31:0] tbl_req_config,
  output logic        tbl_rsp_valid,
  output logic [63:0] tbl_rsp_entry,

  output logic        table_discard_valid,
  input  logic        table_discard_ready,
  output logic [SLOT_BITS-1:0] table_discard_head,
  output logic [SLOT_BITS-1:0] table_discard_tail,
  output logic [10:0] table_discard_cells,

  input  logic [3:0]  ctrl_age_period,
  output logic        cnt_table_frames_discarded,
  output logic        cnt_frames_aged
);

  localparam logic [1:0] TYPE_MERGE = 2'd2;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_WAIT,
    ENGINE_WRITE,
    ENGINE_PUSH
  } engine_state_t;

  engine_state_t engine_state;
  logic          engine_mgmt;
  logic          engine_fabric;
  logic          engine_write;
  logic          engine_hold;
  logic [8:0]    engine_conn;
  logic [31:0]   engine_config;
  logic [63:0]   engine_entry;

  // reset walk
  logic [8:0] walk_addr;
  logic       reset_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_addr <= '0;
      reset_done <= 1'b0;
    end else if (!reset_done) begin
      walk_addr <= walk_addr + 9'd1;
      reset_done <= (walk_addr == 9'd511);
    end
  end

  // fabric reset walk, started when the ingress FIFO enters reset
  logic       fifo_reset_seen;
  logic       fabric_start;
  logic       fabric_issue;
  logic [8:0] fabric_conn;
  logic       fabric_take;

  assign fabric_start = fifo_reset && !fifo_reset_seen && reset_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_reset_seen <= 1'b1;
    end else begin
      fifo_reset_seen <= fifo_reset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_issue <= 1'b0;
      fabric_conn <= '0;
    end else if (fabric_start) begin
      fabric_issue <= 1'b1;
      fabric_conn <= '0;
    end else if (fabric_take) begin
      fabric_issue <= (fabric_conn != 9'd511);
      fabric_conn <= fabric_conn + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ready <= 1'b0;
    end else begin
      table_ready <= reset_done && !fabric_start && !fabric_issue && !(engine_fabric && (engine_state != ENGINE_IDLE));
    end
  end

  // locks held by ing_proc
  logic [1:0]      lock_valid;
  logic [1:0][8:0] lock_conn;
  logic            lookup_fire;
  logic            release_fire;
  logic            lookup_blocked;
  logic            engine_conn_locked;

  assign release_ready = reset_done;
  assign release_fire = release_valid && release_ready;
  // a lookup also waits while a write waits for this entry's lock, or a stream of cells would hold it for ever
  logic engine_locking;

  assign engine_locking = engine_hold || ((engine_state == ENGINE_READ) && engine_mgmt && engine_write);
  assign lookup_blocked = engine_locking && (engine_conn == lookup_conn);
  assign lookup_ready = reset_done && !(release_valid && release_write) && !lookup_blocked;
  assign lookup_fire = lookup_valid && lookup_ready;

  assign engine_conn_locked = (lock_valid[0] && (lock_conn[0] == engine_conn))
                           || (lock_valid[1] && (lock_conn[1] == engine_conn));

  logic [1:0] lock_clear;
  logic [1:0] lock_kept;

  always_comb begin
    lock_clear = 2'b00;
    if (release_fire) begin
      if (lock_valid[0] && (lock_conn[0] == release_conn)) begin
        lock_clear = 2'b01;
      end else begin
        lock_clear = 2'b10;
      end
    end
  end

  assign lock_kept = lock_valid & ~lock_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid <= '0;
      lock_conn <= '0;
    end else begin
      lock_valid <= lock_kept;
      if (lookup_fire) begin
        if (!lock_kept[0]) begin
          lock_valid[0] <= 1'b1;
          lock_conn[0] <= lookup_conn;
        end else begin
          lock_valid[1] <= 1'b1;
          lock_conn[1] <= lookup_conn;
        end
      end
    end
  end

  // memory port, one access per cycle
  logic engine_read_fire;
  logic engine_write_fire;
  logic port_free;

  assign port_free = reset_done && !(release_valid && release_write) && !lookup_fire;
  // a plain management read takes no lock and also runs while a cell holds the entry
  logic engine_plain;

  assign engine_plain = engine_mgmt && !engine_write;
  assign engine_read_fire = (engine_state == ENGINE_READ) && port_free
                         && (engine_plain || !engine_conn_locked);
  assign engine_write_fire = (engine_state == ENGINE_WRITE) && port_free;

  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_mask;
  logic [63:0] ram_rdata;

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b1;
    ram_addr = engine_conn;
    ram_wdata = engine_entry;
    ram_mask = '1;
    if (!reset_done) begin
      ram_addr = walk_addr;
      ram_wdata = '0;
    end else if (release_valid && release_write) begin
      ram_addr = release_conn;
      ram_wdata = {release_state, 32'd0};
      ram_mask = {32'hffff_ffff, 32'd0};
    end else if (lookup_fire) begin
      ram_write = 1'b0;
      ram_addr = lookup_conn;
    end else if (engine_read_fire) begin
      ram_write = 1'b0;
    end else if (!engine_write_fire) begin
      ram_enable = 1'b0;
      ram_write = 1'b0;
    end
  end

  ram_512x64 u_ram (
    .clk    (ram_clk),
    .enable (ram_enable),
    .write  (ram_write),
    .read   (ram_enable && !ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .mask   (ram_mask),
    .rdata  (ram_rdata)
  );

  // read data register beside the memory
  // nothing may go in front of it, because the memory's clock to output uses most of the cycle
  logic [63:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= ram_rdata;
    end
  end

  assign entry_config = read_data[29:0];
  assign entry_state = read_data[63:32];

  // read tags
  logic lookup_tag;
  logic engine_tag;
  logic engine_data_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_tag <= 1'b0;
      engine_tag <= 1'b0;
      entry_valid <= 1'b0;
      engine_data_valid <= 1'b0;
    end else begin
      lookup_tag <= lookup_fire;
      engine_tag <= engine_read_fire;
      entry_valid <= lookup_tag;
      engine_data_valid <= engine_tag;
    end
  end

  // age walk timer
  logic [16:0] age_timer;
  logic [16:0] age_mask;
  logic        age_tick;
  logic [1:0]  age_credit;
  logic [8:0]  age_conn;
  logic        age_take;

  always_comb begin
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      age_mask[bit_index] = (bit_index <= int'(ctrl_age_period));
    end
  end

  assign age_tick = (ctrl_age_period != 4'd0) && (&(age_timer | ~age_mask));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_timer <= '0;
    end else if (ctrl_age_period == 4'd0) begin
      age_timer <= '0;
    end else if (reset_done) begin
      age_timer <= age_timer + 17'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_credit <= '0;
    end else if (age_tick && !age_take && (age_credit != 2'd3)) begin
      age_credit <= age_credit + 2'd1;
    end else if (age_take && !age_tick) begin
      age_credit <= age_credit - 2'd1;
    end
  end

  // management requests and age visits share one read-modify-write engine
  logic mgmt_take;

  assign tbl_req_ready = reset_done && (engine_state == ENGINE_IDLE);
  assign mgmt_take = tbl_req_valid && tbl_req_ready;
  assign fabric_take = !mgmt_take && reset_done && (engine_state == ENGINE_IDLE) && fabric_issue;
  assign age_take = !mgmt_take && !fabric_issue && reset_done && (engine_state == ENGINE_IDLE) && (age_credit != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_conn <= '0;
    end else if (age_take) begin
      age_conn <= age_conn + 9'd1;
    end
  end

  // new entry from the one just read
  logic [31:0] old_config;
  logic [31:0] old_state;
  logic        old_open;
  logic        old_age;
  logic [31:0] new_config;
  logic [31:0] new_state;
  logic        close_chain;
  logic        needs_write;

  assign old_config = read_data[31:0];
  assign old_state = read_data[63:32];
  assign old_open = old_state[0];
  assign old_age = old_state[0] && old_state[1];

  always_comb begin
    new_config = old_config;
    // bit 1 of the state is age while open is set and discarding while it is clear
    new_state = old_state;
    close_chain = 1'b0;
    needs_write = 1'b0;
    if (engine_mgmt) begin
      new_config = engine_config;
      needs_write = engine_write;
      if (engine_write && old_open
          && ((old_config[1:0] != new_config[1:0]) || (old_config[29:23] != new_config[29:23]))) begin
        close_chain = 1'b1;
        new_state[0] = 1'b0;
        new_state[1] = 1'b1;
      end
      if (new_config[1:0] != TYPE_MERGE) begin
        new_state[1] = 1'b0;
      end
    end else if (engine_fabric) begin
      if ((old_config[1:0] == TYPE_MERGE) && (int'(old_config[29:23]) < MQ_COUNT)) begin
        needs_write = 1'b1;
        close_chain = old_open;
        new_state[0] = 1'b0;
        new_state[1] = 1'b1;
      end
    end else if (old_open) begin
      needs_write = 1'b1;
      if (old_age) begin
        close_chain = 1'b1;
        new_state[0] = 1'b0;
        new_state[1] = 1'b1;
      end else begin
        new_state[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_mgmt <= 1'b0;
      engine_fabric <= 1'b0;
      engine_write <= 1'b0;
      engine_hold <= 1'b0;
      engine_conn <= '0;
      engine_config <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (mgmt_take) begin
            engine_state <= ENGINE_READ;
            engine_mgmt <= 1'b1;
            engine_fabric <= 1'b0;
            engine_write <= tbl_req_write;
            engine_conn <= tbl_req_conn;
            engine_config <= tbl_req_config;
          end else if (fabric_take) begin
            engine_state <= ENGINE_READ;
            engine_mgmt <= 1'b0;
            engine_fabric <= 1'b1;
            engine_write <= 1'b0;
            engine_conn <= fabric_conn;
          end else if (age_take) begin
            engine_state <= ENGINE_READ;
            engine_mgmt <= 1'b0;
            engine_fabric <= 1'b0;
            engine_write <= 1'b0;
            engine_conn <= age_conn;
          end
        end
        ENGINE_READ: begin
          // an entry that a cell holds is skipped by the walk, because that cell's write-back clears age anyway
          if (!engine_mgmt && !engine_fabric && engine_conn_locked) begin
            engine_state <= ENGINE_IDLE;
          end else if (engine_read_fire) begin
            engine_state <= ENGINE_WAIT;
            engine_hold <= !engine_plain;
          end
        end
        ENGINE_WAIT: begin
          if (engine_data_valid) begin
            if (needs_write) begin
              engine_state <= ENGINE_WRITE;
            end else begin
              engine_state <= ENGINE_IDLE;
              engine_hold <= 1'b0;
            end
          end
        end
        ENGINE_WRITE: begin
          if (engine_write_fire) begin
            engine_state <= ENGINE_PUSH;
            engine_hold <= 1'b0;
          end
        end
        default: begin
          if (!table_discard_valid) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_entry <= '0;
    end else if ((engine_state == ENGINE_WAIT) && engine_data_valid) begin
      engine_entry <= {new_state, new_config};
    end
  end

  // results
  logic engine_done_read;
  logic engine_done_write;

  assign engine_done_read = (engine_state == ENGINE_WAIT) && engine_data_valid && engine_plain;
  assign engine_done_write = (engine_state == ENGINE_PUSH) && !table_discard_valid && engine_mgmt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rsp_valid <= 1'b0;
      tbl_rsp_entry <= '0;
    end else begin
      tbl_rsp_valid <= engine_done_read || engine_done_write;
      if (engine_done_read) begin
        tbl_rsp_entry <= read_data;
      end else if (engine_done_write) begin
        tbl_rsp_entry <= engine_entry;
      end
    end
  end

  logic chain_closed;

  assign chain_closed = (engine_state == ENGINE_WAIT) && engine_data_valid && close_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_discard_valid <= 1'b0;
    end else if (chain_closed) begin
      table_discard_valid <= 1'b1;
    end else if (table_discard_ready) begin
      table_discard_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_discard_head <= '0;
      table_discard_tail <= '0;
      table_discard_cells <= '0;
    end else if (chain_closed) begin
      table_discard_head <= old_state[SLOT_BITS+1:2];
      table_discard_tail <= old_state[2*SLOT_BITS+1:SLOT_BITS+2];
      table_discard_cells <= {1'b0, old_state[31:2*SLOT_BITS+2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_table_frames_discarded <= 1'b0;
      cnt_frames_aged <= 1'b0;
    end else begin
      cnt_table_frames_discarded <= chain_closed;
      cnt_frames_aged <= chain_closed && !engine_mgmt && !engine_fabric;
    end
  end

  assign active = !table_ready || fabric_issue || (fifo_reset != fifo_reset_seen) || lookup_valid || release_valid || tbl_req_valid || (engine_state != ENGINE_IDLE)
               || lookup_tag || engine_tag || entry_valid || engine_data_valid || tbl_rsp_valid
               || table_discard_valid || cnt_table_frames_discarded || (ctrl_age_period != 4'd0)
               || (age_credit != 2'd0);

  // rules relied on
  assert property (@(posedge clk) lookup_fire |-> !(&lock_valid));
  assert property (@(posedge clk)
    release_fire |-> ((lock_valid[0] && (lock_conn[0] == release_conn)) || (lock_valid[1] && (lock_conn[1] == release_conn))));
  assert property (@(posedge clk) engine_write_fire |-> !engine_conn_locked);
  assert property (@(posedge clk) (engine_state == ENGINE_WRITE) |-> engine_hold);
  assert property (@(posedge clk) chain_closed |-> !table_discard_valid);
  assert property (@(posedge clk) chain_closed |-> !engine_plain);
  assert property (@(posedge clk) chain_closed |-> old_open && !new_state[0]);
  assert property (@(posedge clk) engine_hold |-> !(lookup_fire && (lookup_conn == engine_conn)));
  assert property (@(posedge clk) engine_hold |-> !(release_fire && release_write && (release_conn == engine_conn)));

endmodule
