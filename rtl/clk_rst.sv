module clk_rst (
  input  logic core_clk,
  input  logic ing_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic fabric_reset_req,

  input  logic ing_proc_active,
  input  logic conn_table_active,
  input  logic slot_pool_active,
  input  logic cell_xbar_active,
  input  logic repl_active,
  input  logic merge_active,
  input  logic egr_sched_active,
  input  logic mgmt_active,
  input  logic ing_rx_active,
  input  logic egr_tx_active,

  output logic core_clk_free,
  output logic fab_clk_free,
  output logic ing_proc_clk,
  output logic conn_table_clk,
  output logic slot_pool_clk,
  output logic cell_xbar_clk,
  output logic repl_clk,
  output logic merge_clk,
  output logic egr_sched_clk,
  output logic mgmt_clk,
  output logic ing_rx_clk,
  output logic egr_tx_clk,
  output logic conn_table_ram_clk,
  output logic leaf0_ram_clk,
  output logic leaf1_ram_clk,

  output logic core_rst_n,
  output logic core_sync_rst_n,
  output logic core_edge_rst_n,
  output logic fab_rst_n,
  output logic fab_pad_rst_n,
  output logic core_fifo_rst_n
);

  // clock sources
  assign core_clk_free = core_clk;

  // scan shifts the fabric registers on core_clk, so one scan clock reaches every chain
  clock_mux u_fab_clk_mux (
    .clk0    (ing_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (fab_clk_free)
  );

  // every gate is open while its domain is held in reset, because a reset that is low from power-up has no falling
  // edge, and a register behind a closed gate is then never reset in simulation
  logic core_in_reset;
  logic fab_in_reset;

  assign core_in_reset = !core_rst_n || !core_sync_rst_n;
  assign fab_in_reset = !fab_rst_n;

  // core unit gates
  clock_gate u_ing_proc_gate (
    .clk         (core_clk_free),
    .enable      (ing_proc_active || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (ing_proc_clk)
  );

  clock_gate u_conn_table_gate (
    .clk         (core_clk_free),
    .enable      (conn_table_active || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (conn_table_clk)
  );

  clock_gate u_slot_pool_gate (
    .clk         (core_clk_free),
    .enable      (slot_pool_active || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (slot_pool_clk)
  );

  clock_gate u_cell_xbar_gate (
    .clk         (core_clk_free),
    .enable      (cell_xbar_active || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (cell_xbar_clk)
  );

  clock_gate u_repl_gate (
    .clk         (core_clk_free),
    .enable      (repl_active || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (repl_clk)
  );

  clock_gate u_merge_gate (
    .clk         (core_clk_free),
    .enable      (merge_active || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  clock_gate u_egr_sched_gate (
    .clk         (core_clk_free),
    .enable      (egr_sched_active || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (egr_sched_clk)
  );

  clock_gate u_mgmt_gate (
    .clk         (core_clk_free),
    .enable      (mgmt_active || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (mgmt_clk)
  );

  // memory gates
  // each memory has a gate of its own with its unit's enable, so that the tree can take the memory's clock from
  // above the unit's gate and give it the lead that its read needs
  clock_gate u_conn_table_ram_gate (
    .clk         (core_clk_free),
    .enable      (conn_table_active || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (conn_table_ram_clk)
  );

  // each leaf table has its own gate beside its clock pin, so no gate drives the wire between the two tables
  clock_gate u_leaf0_ram_gate (
    .clk         (core_clk_free),
    .enable      (repl_active || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (leaf0_ram_clk)
  );

  clock_gate u_leaf1_ram_gate (
    .clk         (core_clk_free),
    .enable      (repl_active || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (leaf1_ram_clk)
  );

  // fabric unit gates
  clock_gate u_ing_rx_gate (
    .clk         (fab_clk_free),
    .enable      (ing_rx_active || fab_in_reset),
    .test_enable (scan_en),
    .gated_clk   (ing_rx_clk)
  );

  clock_gate u_egr_tx_gate (
    .clk         (fab_clk_free),
    .enable      (egr_tx_active || fab_in_reset),
    .test_enable (scan_en),
    .gated_clk   (egr_tx_clk)
  );

  // core reset
  logic core_pad_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk_free),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_pad_rst_n)
  );

  // a core reset that also falls at a clock edge, for registers that drive memory pins and so must not change
  // between edges; the first stage can go metastable as rst_n falls
  logic [1:0] core_sync_stage;

  always_ff @(posedge core_clk_free) begin
    core_sync_stage <= {core_sync_stage[0], core_pad_rst_n};
  end

  assign core_sync_rst_n = core_sync_stage[1];

  // the first stage also closes the leaf tables' write pin. It may take either value at the edge at which rst_n
  // falls, when only a write already decided can go on, and it is low from the next edge on, before any request
  // taken from registers that the asynchronous reset was clearing can reach the tables
  assign core_edge_rst_n = core_sync_stage[0];

  // the asynchronous core reset is released at the edge at which core_sync_rst_n rises, never before. After an
  // rst_n pulse shorter than a cycle the synchronizer alone would release it before core_sync_rst_n had fallen, and
  // registers on the two resets feed each other (the walker into the read stages, the credit against the queue)
  logic core_release;

  always_ff @(posedge core_clk_free or negedge core_pad_rst_n) begin
    if (!core_pad_rst_n) begin
      core_release <= 1'b0;
    end else begin
      core_release <= core_sync_stage[0];
    end
  end

  // test mode takes rst_n straight through, as in the synchronizer, by a kit multiplexer that cannot glitch
  sg13g2_mux2_1 u_core_reset_bypass (
    .A0 (core_release),
    .A1 (core_pad_rst_n),
    .S  (test_mode),
    .X  (core_rst_n)
  );

  // fabric reset, from the pad or from the management command
  logic fabric_reset_sync;

  reset_sync u_fab_reset_sync (
    .clk       (fab_clk_free),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_pad_rst_n)
  );

  sync_bit u_fabric_request_sync (
    .clk   (fab_clk_free),
    .rst_n (fab_pad_rst_n),
    .d     (fabric_reset_req),
    .q     (fabric_reset_sync)
  );

  // test mode ignores the command, because its synchronizer is on a scan chain
  assign fab_rst_n = fab_pad_rst_n && (test_mode || !fabric_reset_sync);

  // core sides of the fifos follow the fabric side out of reset
  logic fab_running;
  logic fab_released;
  logic fifo_hold;
  logic fifo_release;

  always_ff @(posedge fab_clk_free or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_running <= 1'b0;
    end else begin
      fab_running <= 1'b1;
    end
  end

  sync_bit u_fab_release_sync (
    .clk   (core_clk_free),
    .rst_n (core_rst_n),
    .d     (fab_running),
    .q     (fab_released)
  );

  // the hold waits until the fabric side is seen in reset, so a short request cannot release the core sides early
  always_ff @(posedge core_clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_hold <= 1'b0;
      fifo_release <= 1'b0;
    end else begin
      fifo_hold <= fabric_reset_req || (fifo_hold && fab_released);
      fifo_release <= fab_released && !fabric_reset_req && !fifo_hold;
    end
  end

  assign core_fifo_rst_n = core_rst_n && (test_mode || fifo_release);

endmodule
