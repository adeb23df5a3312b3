module sungari_core #(
  parameter int MQ_COUNT = 32,
  parameter int SLOT_COUNT = 1024
) (
  input  logic        ing_clk,
  input  logic [31:0] ing_data,
  input  logic        ing_soc,
  input  logic        ing_valid,
  output logic        ing_ready,
  output logic        egr_clk,
  output logic [31:0] egr_data,
  output logic        egr_soc,
  output logic        egr_valid,
  input  logic        egr_ready,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int SLOT_BITS = $clog2(SLOT_COUNT);

  // clocks and resets
  logic                core_clk_free;
  logic                fab_clk_free;
  logic                ing_proc_clk;
  logic                conn_table_clk;
  logic                slot_pool_clk;
  logic                cell_xbar_clk;
  logic                repl_clk;
  logic                merge_clk;
  logic                egr_sched_clk;
  logic                mgmt_clk;
  logic                ing_rx_clk;
  logic                egr_tx_clk;
  logic                conn_table_ram_clk;
  logic                leaf0_ram_clk;
  logic                leaf1_ram_clk;
  logic                core_rst_n;
  logic                fab_rst_n;
  logic                core_sync_rst_n;
  logic                core_edge_rst_n;
  logic                fab_pad_rst_n;
  logic [1:0]          egr_sent_gray;
  logic                core_fifo_rst_n;
  logic                fifo_reset;
  logic                fabric_reset_req;
  logic                core_accepting;

  // gate enables
  logic                ing_proc_active;
  logic                conn_table_active;
  logic                slot_pool_active;
  logic                cell_xbar_active;
  logic                repl_active;
  logic                merge_active;
  logic                egr_sched_active;
  logic                mgmt_active;
  logic                ing_rx_active;
  logic                egr_tx_active;

  // ingress fifo
  logic                ing_fifo_push;
  logic [33:0]         ing_fifo_wdata;
  logic [5:0]          ing_fifo_free;
  logic                ing_fifo_valid;
  logic [33:0]         ing_fifo_rdata;
  logic                ing_fifo_pop;
  logic [5:0]          ing_fifo_count;

  // egress fifo
  logic                egr_fifo_push;
  logic [32:0]         egr_fifo_wdata;
  logic [5:0]          egr_fifo_free;
  logic                egr_fifo_valid;
  logic [32:0]         egr_fifo_rdata;
  logic                egr_fifo_pop;
  logic [5:0]          egr_fifo_count;

  // crossbar requesters: 0 ing_proc, 1 egr_sched, 2 merge, 3 mgmt
  logic [3:0]          req_valid;
  logic [3:0]          req_write;
  logic [3:0][2:0]     req_bank;
  logic [3:0][SLOT_BITS-1:0] req_addr;
  logic [3:0][63:0]    req_wdata;
  logic [3:0][63:0]    req_mask;
  logic [3:0]          ret_valid;
  logic [3:0][63:0]    ret_data;

  // connection table
  logic                table_ready;
  logic                lookup_valid;
  logic                lookup_ready;
  logic [8:0]          lookup_conn;
  logic                entry_valid;
  logic [29:0]         entry_config;
  logic [31:0]         entry_state;
  logic                release_valid;
  logic                release_ready;
  logic [8:0]          release_conn;
  logic                release_write;
  logic [31:0]         release_state;
  logic                tbl_req_valid;
  logic                tbl_req_ready;
  logic                tbl_req_write;
  logic [8:0]          tbl_req_conn;
  logic [31:0]         tbl_req_config;
  logic                tbl_rsp_valid;
  logic [63:0]         tbl_rsp_entry;
  logic                table_discard_valid;
  logic                table_discard_ready;
  logic [SLOT_BITS-1:0] table_discard_head;
  logic [SLOT_BITS-1:0] table_discard_tail;
  logic [10:0]         table_discard_cells;

  // slots
  logic                alloc_ready;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic [SLOT_BITS:0]      free_count;
  logic                alloc_take;
  logic                free0_valid;
  logic [SLOT_BITS-1:0] free0_slot;
  logic                free1_valid;
  logic [SLOT_BITS-1:0] free1_slot;

  // replication
  logic                repl_push_valid;
  logic [SLOT_BITS-1:0] repl_push_slot;
  logic [9:0]          repl_push_base;
  logic [10:0]         repl_push_count;
  logic                link_req_valid;
  logic                link_req_ready;
  logic                link_req_write;
  logic [SLOT_BITS-1:0] link_req_slot;
  logic [SLOT_BITS-1:0] link_req_next;
  logic                link_rsp_valid;
  logic [63:0]         link_rsp_desc;
  logic                copy_valid;
  logic                copy_ready;
  logic [SLOT_BITS-1:0] copy_slot;
  logic [31:0]         copy_leaf;
  logic                copy_last;
  logic                leaf_req_valid;
  logic                leaf_req_ready;
  logic                leaf_req_write;
  logic [9:0]          leaf_req_index;
  logic [31:0]         leaf_req_data;
  logic                leaf_rsp_valid;
  logic [31:0]         leaf_rsp_data;

  // merge
  logic                frame_push_valid;
  logic                frame_push_ready;
  logic [6:0]          frame_push_queue;
  logic [SLOT_BITS-1:0] frame_push_head;
  logic [SLOT_BITS-1:0] frame_push_tail;
  logic [10:0]         frame_push_cells;
  logic                discard_push_valid;
  logic                discard_push_ready;
  logic [SLOT_BITS-1:0] discard_push_head;
  logic [SLOT_BITS-1:0] discard_push_tail;
  logic [10:0]         discard_push_cells;
  logic [MQ_COUNT-1:0] mq_nonempty;
  logic [6:0]          mq_select;
  logic [SLOT_BITS-1:0] mq_head;
  logic [31:0]         mq_header;
  logic                discard_nonempty;
  logic [SLOT_BITS-1:0] discard_head;
  logic                mq_dequeue_valid;
  logic [6:0]          mq_dequeue_queue;
  logic [SLOT_BITS-1:0] mq_dequeue_next;
  logic                mq_dequeue_eof;
  logic                discard_dequeue_valid;
  logic [SLOT_BITS-1:0] discard_dequeue_next;
  logic                mq_reading_valid;
  logic [6:0]          mq_reading_queue;
  logic                discard_reading_valid;
  logic                mq_cmd_valid;
  logic                mq_cmd_ready;
  logic                mq_cmd_write;
  logic [6:0]          mq_cmd_queue;
  logic [31:0]         mq_cmd_header;
  logic                mq_rsp_valid;
  logic [31:0]         mq_rsp_header;
  logic [31:0]         mq_rsp_state;

  // management
  logic                mgmt_push_valid;
  logic                mgmt_push_ready;
  logic [SLOT_BITS-1:0] mgmt_push_slot;
  logic                reply_valid;
  logic                reply_ready;
  logic [SLOT_BITS-1:0] reply_slot;
  logic [9:0]          ctrl_threshold;
  logic [10:0]         ctrl_frame_limit;
  logic [3:0]          ctrl_reply_port;
  logic [3:0]          ctrl_age_period;
  logic                ctrl_efci_enable;
  logic                ctrl_clp_discard;

  // counter events
  logic                cnt_accepted;
  logic                cnt_drop_disabled;
  logic                cnt_drop_framing;
  logic                cnt_drop_no_slot;
  logic                cnt_drop_discard;
  logic                cnt_drop_no_leaf;
  logic                cnt_frames_discarded;
  logic                cnt_frames_merged;
  logic                cnt_mgmt_cells;
  logic                cnt_table_frames_discarded;
  logic                cnt_frames_aged;
  logic                cnt_cells_sent;
  logic                cnt_egress_lost;
  logic                cnt_cells_marked;

  clk_rst u_clk_rst (
    .core_clk          (core_clk),
    .ing_clk           (ing_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .fabric_reset_req  (fabric_reset_req),
    .ing_proc_active   (ing_proc_active),
    .conn_table_active (conn_table_active),
    .slot_pool_active  (slot_pool_active),
    .cell_xbar_active  (cell_xbar_active),
    .repl_active       (repl_active),
    .merge_active      (merge_active),
    .egr_sched_active  (egr_sched_active),
    .mgmt_active       (mgmt_active),
    .ing_rx_active     (ing_rx_active),
    .egr_tx_active     (egr_tx_active),
    .core_clk_free     (core_clk_free),
    .fab_clk_free      (fab_clk_free),
    .ing_proc_clk      (ing_proc_clk),
    .conn_table_clk    (conn_table_clk),
    .slot_pool_clk     (slot_pool_clk),
    .cell_xbar_clk     (cell_xbar_clk),
    .repl_clk          (repl_clk),
    .merge_clk         (merge_clk),
    .egr_sched_clk     (egr_sched_clk),
    .mgmt_clk          (mgmt_clk),
    .ing_rx_clk        (ing_rx_clk),
    .egr_tx_clk        (egr_tx_clk),
    .conn_table_ram_clk (conn_table_ram_clk),
    .leaf0_ram_clk     (leaf0_ram_clk),
    .leaf1_ram_clk     (leaf1_ram_clk),
    .core_rst_n        (core_rst_n),
    .core_sync_rst_n   (core_sync_rst_n),
    .core_edge_rst_n   (core_edge_rst_n),
    .fab_rst_n         (fab_rst_n),
    .fab_pad_rst_n     (fab_pad_rst_n),
    .core_fifo_rst_n   (core_fifo_rst_n)
  );

  assign fifo_reset = !core_fifo_rst_n;

  // one register drives the fabric side's synchronizer, so no logic joins core signals in front of it
  always_ff @(posedge core_clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_accepting <= 1'b0;
    end else begin
      core_accepting <= table_ready && core_fifo_rst_n;
    end
  end

  ing_rx u_ing_rx (
    .clk            (ing_rx_clk),
    .clk_free       (fab_clk_free),
    .rst_n          (fab_rst_n),
    .active         (ing_rx_active),
    .ing_data       (ing_data),
    .ing_soc        (ing_soc),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .core_accepting (core_accepting),
    .fifo_push      (ing_fifo_push),
    .fifo_data      (ing_fifo_wdata),
    .fifo_free      (ing_fifo_free)
  );

  cdc_fifo #(
    .WIDTH     (34),
    .ADDR_BITS (5)
  ) u_ing_fifo (
    .wclk   (fab_clk_free),
    .wrst_n (fab_rst_n),
    .wpush  (ing_fifo_push),
    .wdata  (ing_fifo_wdata),
    .wfree  (ing_fifo_free),
    .rclk   (core_clk_free),
    .rrst_n (core_fifo_rst_n),
    .rvalid (ing_fifo_valid),
    .rdata  (ing_fifo_rdata),
    .rpop   (ing_fifo_pop),
    .rcount (ing_fifo_count)
  );

  ing_proc #(
    .MQ_COUNT   (MQ_COUNT),
    .SLOT_COUNT (SLOT_COUNT)
  ) u_ing_proc (
    .clk                  (ing_proc_clk),
    .clk_free             (core_clk_free),
    .rst_n                (core_rst_n),
    .active               (ing_proc_active),
    .fifo_valid           (ing_fifo_valid),
    .fifo_data            (ing_fifo_rdata),
    .fifo_pop             (ing_fifo_pop),
    .fifo_reset           (fifo_reset),
    .lookup_valid         (lookup_valid),
    .lookup_ready         (lookup_ready),
    .lookup_conn          (lookup_conn),
    .entry_valid          (entry_valid),
    .entry_config         (entry_config),
    .entry_state          (entry_state),
    .release_valid        (release_valid),
    .release_ready        (release_ready),
    .release_conn         (release_conn),
    .release_write        (release_write),
    .release_state        (release_state),
    .alloc_ready          (alloc_ready),
    .alloc_slot           (alloc_slot),
    .free_count           (free_count),
    .alloc_take           (alloc_take),
    .free1_valid          (free1_valid),
    .free1_slot           (free1_slot),
    .req_valid            (req_valid[0]),
    .req_write            (req_write[0]),
    .req_bank             (req_bank[0]),
    .req_addr             (req_addr[0]),
    .req_wdata            (req_wdata[0]),
    .req_mask             (req_mask[0]),
    .repl_push_valid      (repl_push_valid),
    .repl_push_slot       (repl_push_slot),
    .repl_push_base       (repl_push_base),
    .repl_push_count      (repl_push_count),
    .frame_push_valid     (frame_push_valid),
    .frame_push_ready     (frame_push_ready),
    .frame_push_queue     (frame_push_queue),
    .frame_push_head      (frame_push_head),
    .frame_push_tail      (frame_push_tail),
    .frame_push_cells     (frame_push_cells),
    .discard_push_valid   (discard_push_valid),
    .discard_push_ready   (discard_push_ready),
    .discard_push_head    (discard_push_head),
    .discard_push_tail    (discard_push_tail),
    .discard_push_cells   (discard_push_cells),
    .mgmt_push_valid      (mgmt_push_valid),
    .mgmt_push_ready      (mgmt_push_ready),
    .mgmt_push_slot       (mgmt_push_slot),
    .ctrl_threshold       (ctrl_threshold),
    .ctrl_frame_limit     (ctrl_frame_limit),
    .ctrl_clp_discard     (ctrl_clp_discard),
    .cnt_accepted         (cnt_accepted),
    .cnt_drop_disabled    (cnt_drop_disabled),
    .cnt_drop_framing     (cnt_drop_framing),
    .cnt_drop_no_slot     (cnt_drop_no_slot),
    .cnt_drop_discard     (cnt_drop_discard),
    .cnt_drop_no_leaf     (cnt_drop_no_leaf),
    .cnt_frames_discarded (cnt_frames_discarded),
    .cnt_frames_merged    (cnt_frames_merged),
    .cnt_mgmt_cells       (cnt_mgmt_cells)
  );

  conn_table #(
    .MQ_COUNT   (MQ_COUNT),
    .SLOT_COUNT (SLOT_COUNT)
  ) u_conn (
    .clk                        (conn_table_clk),
    .ram_clk                    (conn_table_ram_clk),
    .rst_n                      (core_rst_n),
    .fifo_reset                 (fifo_reset),
    .active                     (conn_table_active),
    .table_ready                (table_ready),
    .lookup_valid               (lookup_valid),
    .lookup_ready               (lookup_ready),
    .lookup_conn                (lookup_conn),
    .entry_valid                (entry_valid),
    .entry_config               (entry_config),
    .entry_state                (entry_state),
    .release_valid              (release_valid),
    .release_ready              (release_ready),
    .release_conn               (release_conn),
    .release_write              (release_write),
    .release_state              (release_state),
    .tbl_req_valid              (tbl_req_valid),
    .tbl_req_ready              (tbl_req_ready),
    .tbl_req_write              (tbl_req_write),
    .tbl_req_conn               (tbl_req_conn),
    .tbl_req_config             (tbl_req_config),
    .tbl_rsp_valid              (tbl_rsp_valid),
    .tbl_rsp_entry              (tbl_rsp_entry),
    .table_discard_valid        (table_discard_valid),
    .table_discard_ready        (table_discard_ready),
    .table_discard_head         (table_discard_head),
    .table_discard_tail         (table_discard_tail),
    .table_discard_cells        (table_discard_cells),
    .ctrl_age_period            (ctrl_age_period),
    .cnt_table_frames_discarded (cnt_table_frames_discarded),
    .cnt_frames_aged            (cnt_frames_aged)
  );

  slot_pool #(
    .SLOT_COUNT (SLOT_COUNT)
  ) u_slots (
    .clk         (slot_pool_clk),
    .rst_n       (core_rst_n),
    .active      (slot_pool_active),
    .alloc_ready (alloc_ready),
    .alloc_slot  (alloc_slot),
    .free_count  (free_count),
    .alloc_take  (alloc_take),
    .free0_valid (free0_valid),
    .free0_slot  (free0_slot),
    .free1_valid (free1_valid),
    .free1_slot  (free1_slot)
  );

  cell_xbar #(
    .SLOT_COUNT (SLOT_COUNT)
  ) u_xbar (
    .clk         (cell_xbar_clk),
    .clk_free    (core_clk_free),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_bank    (req_bank),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_mask    (req_mask),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .active      (cell_xbar_active)
  );

  repl #(
    .SLOT_COUNT (SLOT_COUNT)
  ) u_repl (
    .clk             (repl_clk),
    .leaf0_ram_clk   (leaf0_ram_clk),
    .leaf1_ram_clk   (leaf1_ram_clk),
    .rst_n           (core_rst_n),
    .sync_rst_n      (core_sync_rst_n),
    .edge_rst_n      (core_edge_rst_n),
    .active          (repl_active),
    .repl_push_valid (repl_push_valid),
    .repl_push_slot  (repl_push_slot),
    .repl_push_base  (repl_push_base),
    .repl_push_count (repl_push_count),
    .link_req_valid  (link_req_valid),
    .link_req_ready  (link_req_ready),
    .link_req_write  (link_req_write),
    .link_req_slot   (link_req_slot),
    .link_req_next   (link_req_next),
    .link_rsp_valid  (link_rsp_valid),
    .link_rsp_desc   (link_rsp_desc),
    .copy_valid      (copy_valid),
    .copy_ready      (copy_ready),
    .copy_slot       (copy_slot),
    .copy_leaf       (copy_leaf),
    .copy_last       (copy_last),
    .leaf_req_valid  (leaf_req_valid),
    .leaf_req_ready  (leaf_req_ready),
    .leaf_req_write  (leaf_req_write),
    .leaf_req_index  (leaf_req_index),
    .leaf_req_data   (leaf_req_data),
    .leaf_rsp_valid  (leaf_rsp_valid),
    .leaf_rsp_data   (leaf_rsp_data)
  );

  merge #(
    .MQ_COUNT   (MQ_COUNT),
    .SLOT_COUNT (SLOT_COUNT)
  ) u_merge (
    .clk                   (merge_clk),
    .clk_free              (core_clk_free),
    .rst_n                 (core_rst_n),
    .active                (merge_active),
    .frame_push_valid      (frame_push_valid),
    .frame_push_ready      (frame_push_ready),
    .frame_push_queue      (frame_push_queue),
    .frame_push_head       (frame_push_head),
    .frame_push_tail       (frame_push_tail),
    .frame_push_cells      (frame_push_cells),
    .discard_push_valid    (discard_push_valid),
    .discard_push_ready    (discard_push_ready),
    .discard_push_head     (discard_push_head),
    .discard_push_tail     (discard_push_tail),
    .discard_push_cells    (discard_push_cells),
    .table_discard_valid   (table_discard_valid),
    .table_discard_ready   (table_discard_ready),
    .table_discard_head    (table_discard_head),
    .table_discard_tail    (table_discard_tail),
    .table_discard_cells   (table_discard_cells),
    .link_req_valid        (link_req_valid),
    .link_req_ready        (link_req_ready),
    .link_req_write        (link_req_write),
    .link_req_slot         (link_req_slot),
    .link_req_next         (link_req_next),
    .link_rsp_valid        (link_rsp_valid),
    .link_rsp_desc         (link_rsp_desc),
    .mq_nonempty           (mq_nonempty),
    .mq_select             (mq_select),
    .mq_head               (mq_head),
    .mq_header             (mq_header),
    .discard_nonempty      (discard_nonempty),
    .discard_head          (discard_head),
    .mq_dequeue_valid      (mq_dequeue_valid),
    .mq_dequeue_queue      (mq_dequeue_queue),
    .mq_dequeue_next       (mq_dequeue_next),
    .mq_dequeue_eof        (mq_dequeue_eof),
    .discard_dequeue_valid (discard_dequeue_valid),
    .discard_dequeue_next  (discard_dequeue_next),
    .mq_reading_valid      (mq_reading_valid),
    .mq_reading_queue      (mq_reading_queue),
    .discard_reading_valid (discard_reading_valid),
    .mq_cmd_valid          (mq_cmd_valid),
    .mq_cmd_ready          (mq_cmd_ready),
    .mq_cmd_write          (mq_cmd_write),
    .mq_cmd_queue          (mq_cmd_queue),
    .mq_cmd_header         (mq_cmd_header),
    .mq_rsp_valid          (mq_rsp_valid),
    .mq_rsp_header         (mq_rsp_header),
    .mq_rsp_state          (mq_rsp_state),
    .req_valid             (req_valid[2]),
    .req_write             (req_write[2]),
    .req_bank              (req_bank[2]),
    .req_addr              (req_addr[2]),
    .req_wdata             (req_wdata[2]),
    .req_mask              (req_mask[2]),
    .ret_valid             (ret_valid[2]),
    .ret_data              (ret_data[2])
  );

  egr_sched #(
    .MQ_COUNT   (MQ_COUNT),
    .SLOT_COUNT (SLOT_COUNT)
  ) u_egr_sched (
    .clk                   (egr_sched_clk),
    .clk_free              (core_clk_free),
    .rst_n                 (core_rst_n),
    .active                (egr_sched_active),
    .copy_valid            (copy_valid),
    .copy_ready            (copy_ready),
    .copy_slot             (copy_slot),
    .copy_leaf             (copy_leaf),
    .copy_last             (copy_last),
    .reply_valid           (reply_valid),
    .reply_ready           (reply_ready),
    .reply_slot            (reply_slot),
    .mq_nonempty           (mq_nonempty),
    .mq_select             (mq_select),
    .mq_head               (mq_head),
    .mq_header             (mq_header),
    .discard_nonempty      (discard_nonempty),
    .discard_head          (discard_head),
    .mq_dequeue_valid      (mq_dequeue_valid),
    .mq_dequeue_queue      (mq_dequeue_queue),
    .mq_dequeue_next       (mq_dequeue_next),
    .mq_dequeue_eof        (mq_dequeue_eof),
    .discard_dequeue_valid (discard_dequeue_valid),
    .discard_dequeue_next  (discard_dequeue_next),
    .mq_reading_valid      (mq_reading_valid),
    .mq_reading_queue      (mq_reading_queue),
    .discard_reading_valid (discard_reading_valid),
    .req_valid             (req_valid[1]),
    .req_write             (req_write[1]),
    .req_bank              (req_bank[1]),
    .req_addr              (req_addr[1]),
    .req_wdata             (req_wdata[1]),
    .req_mask              (req_mask[1]),
    .ret_valid             (ret_valid[1]),
    .ret_data              (ret_data[1]),
    .fifo_push             (egr_fifo_push),
    .fifo_data             (egr_fifo_wdata),
    .fifo_free             (egr_fifo_free),
    .fifo_reset            (fifo_reset),
    .sent_gray             (egr_sent_gray),
    .free0_valid           (free0_valid),
    .free0_slot            (free0_slot),
    .ctrl_reply_port       (ctrl_reply_port),
    .ctrl_efci_enable      (ctrl_efci_enable),
    .ctrl_threshold        (ctrl_threshold),
    .free_count            (free_count),
    .cnt_cells_sent        (cnt_cells_sent),
    .cnt_egress_lost       (cnt_egress_lost),
    .cnt_cells_marked      (cnt_cells_marked)
  );

  cdc_fifo #(
    .WIDTH     (33),
    .ADDR_BITS (5)
  ) u_egr_fifo (
    .wclk   (core_clk_free),
    .wrst_n (core_fifo_rst_n),
    .wpush  (egr_fifo_push),
    .wdata  (egr_fifo_wdata),
    .wfree  (egr_fifo_free),
    .rclk   (fab_clk_free),
    .rrst_n (fab_rst_n),
    .rvalid (egr_fifo_valid),
    .rdata  (egr_fifo_rdata),
    .rpop   (egr_fifo_pop),
    .rcount (egr_fifo_count)
  );

  egr_tx u_egr_tx (
    .clk         (egr_tx_clk),
    .clk_free    (fab_clk_free),
    .rst_n       (fab_rst_n),
    .count_rst_n (fab_pad_rst_n),
    .active      (egr_tx_active),
    .egr_ready   (egr_ready),
    .egr_clk     (egr_clk),
    .egr_data    (egr_data),
    .egr_soc     (egr_soc),
    .egr_valid   (egr_valid),
    .fifo_rvalid (egr_fifo_valid),
    .fifo_rdata  (egr_fifo_rdata),
    .fifo_rcount (egr_fifo_count),
    .fifo_pop    (egr_fifo_pop),
    .sent_gray   (egr_sent_gray)
  );

  mgmt #(
    .MQ_COUNT   (MQ_COUNT),
    .SLOT_COUNT (SLOT_COUNT)
  ) u_mgmt (
    .clk                        (mgmt_clk),
    .clk_free                   (core_clk_free),
    .rst_n                      (core_rst_n),
    .sync_rst_n                 (core_sync_rst_n),
    .active                     (mgmt_active),
    .mgmt_push_valid            (mgmt_push_valid),
    .mgmt_push_ready            (mgmt_push_ready),
    .mgmt_push_slot             (mgmt_push_slot),
    .req_valid                  (req_valid[3]),
    .req_write                  (req_write[3]),
    .req_bank                   (req_bank[3]),
    .req_addr                   (req_addr[3]),
    .req_wdata                  (req_wdata[3]),
    .req_mask                   (req_mask[3]),
    .ret_valid                  (ret_valid[3]),
    .ret_data                   (ret_data[3]),
    .reply_valid                (reply_valid),
    .reply_ready                (reply_ready),
    .reply_slot                 (reply_slot),
    .tbl_req_valid              (tbl_req_valid),
    .tbl_req_ready              (tbl_req_ready),
    .tbl_req_write              (tbl_req_write),
    .tbl_req_conn               (tbl_req_conn),
    .tbl_req_config             (tbl_req_config),
    .tbl_rsp_valid              (tbl_rsp_valid),
    .tbl_rsp_entry              (tbl_rsp_entry),
    .leaf_req_valid             (leaf_req_valid),
    .leaf_req_ready             (leaf_req_ready),
    .leaf_req_write             (leaf_req_write),
    .leaf_req_index             (leaf_req_index),
    .leaf_req_data              (leaf_req_data),
    .leaf_rsp_valid             (leaf_rsp_valid),
    .leaf_rsp_data              (leaf_rsp_data),
    .mq_cmd_valid               (mq_cmd_valid),
    .mq_cmd_ready               (mq_cmd_ready),
    .mq_cmd_write               (mq_cmd_write),
    .mq_cmd_queue               (mq_cmd_queue),
    .mq_cmd_header              (mq_cmd_header),
    .mq_rsp_valid               (mq_rsp_valid),
    .mq_rsp_header              (mq_rsp_header),
    .mq_rsp_state               (mq_rsp_state),
    .free_count                 (free_count),
    .fifo_reset                 (fifo_reset),
    .table_ready                (table_ready),
    .fabric_reset_req           (fabric_reset_req),
    .ctrl_threshold             (ctrl_threshold),
    .ctrl_frame_limit           (ctrl_frame_limit),
    .ctrl_reply_port            (ctrl_reply_port),
    .ctrl_age_period            (ctrl_age_period),
    .ctrl_efci_enable           (ctrl_efci_enable),
    .ctrl_clp_discard           (ctrl_clp_discard),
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
    .cnt_cells_marked           (cnt_cells_marked)
  );

endmodule
