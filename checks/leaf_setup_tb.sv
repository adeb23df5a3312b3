`timescale 1ns/1ps

`define LEAF_CORE u_bench.dut.u_core

module leaf_setup_window #(
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  typedef struct {
    longint at;
    logic [WIDTH-1:0] value;
  } change_t;

  change_t changes[$];

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // two nanoseconds of changes, and the last one before them
  always @(value) begin
    changes.push_back('{now_ps(), value});
    while (changes.size() > 1 && changes[1].at < now_ps() - 2000) void'(changes.pop_front());
  end

  function automatic logic [WIDTH-1:0] value_at(longint at, bit inclusive);
    logic [WIDTH-1:0] result;
    result = changes.size() > 0 ? changes[0].value : value;
    foreach (changes[i])
      if (changes[i].at < at || (inclusive && changes[i].at == at)) result = changes[i].value;
    return result;
  endfunction

  // bits that changed strictly between two times, other than at the time given to skip
  function automatic logic [WIDTH-1:0] moved(longint since, longint upto, longint skip);
    logic [WIDTH-1:0] mask;
    mask = '0;
    for (int i = 1; i < changes.size(); i++)
      if (changes[i].at > since && changes[i].at < upto && changes[i].at != skip)
        for (int b = 0; b < WIDTH; b++)
          if (changes[i].value[b] !== changes[i - 1].value[b]) mask[b] = 1'b1;
    return mask;
  endfunction

endmodule

module leaf_setup_tb;

  sungari_tb u_bench ();

  localparam longint WINDOW_PS = 150;
  localparam int MGMT_INPUTS = 49;
  localparam int MGMT_STATE = 44;
  localparam int REPL_INPUTS = 45;
  localparam int REPL_STATE = 44;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // per bit choices, reproducible from the bench's seed
  int unsigned choice_state = 32'h2545_F491;

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    choice_state ^= seed * 32'h9E37_79B9;
    if (choice_state == 0) choice_state = 1;
  end

  function bit choose_old();
    choice_state ^= choice_state << 13;
    choice_state ^= choice_state >> 17;
    choice_state ^= choice_state << 5;
    return choice_state[16];
  endfunction

  function logic [63:0] mix(logic [63:0] early, logic [63:0] late, logic [63:0] mask);
    logic [63:0] taken;
    taken = late;
    for (int b = 0; b < 64; b++)
      if (mask[b] === 1'b1 && choose_old()) taken[b] = early[b];
    return taken;
  endfunction

  function automatic int ones(logic [63:0] mask);
    int count;
    count = 0;
    for (int b = 0; b < 64; b++) if (mask[b] === 1'b1) count++;
    return count;
  endfunction

  int disturbed_mgmt = 0;
  int disturbed_repl = 0;
  int disturbed_edge = 0;
  int unknown_states = 0;
  int mixed_taken = 0;

  // mgmt request
  leaf_setup_window #(.WIDTH(MGMT_INPUTS)) u_mgmt_inputs (
    .value ({`LEAF_CORE.u_mgmt.launch, `LEAF_CORE.u_mgmt.opcode, `LEAF_CORE.u_mgmt.argument[9:0],
             `LEAF_CORE.u_mgmt.data_low, `LEAF_CORE.u_mgmt.leaf_req_ready, `LEAF_CORE.core_sync_rst_n})
  );

  leaf_setup_window #(.WIDTH(MGMT_STATE)) u_mgmt_state (
    .value ({`LEAF_CORE.u_mgmt.leaf_req_valid, `LEAF_CORE.u_mgmt.leaf_req_write, `LEAF_CORE.u_mgmt.leaf_req_index,
             `LEAF_CORE.u_mgmt.leaf_req_data})
  );

  function automatic logic [MGMT_STATE-1:0] mgmt_next(logic [MGMT_INPUTS-1:0] inputs, logic [MGMT_STATE-1:0] state);
    logic launch;
    logic [3:0] opcode;
    logic [9:0] argument;
    logic [31:0] data_low;
    logic ready;
    logic sync_rst_n;
    logic valid;
    logic write;
    logic [9:0] index;
    logic [31:0] data;
    {launch, opcode, argument, data_low, ready, sync_rst_n} = inputs;
    {valid, write, index, data} = state;
    if (!sync_rst_n) return '0;
    if (launch && (opcode == 4'd3 || opcode == 4'd4)) valid = 1'b1;
    else if (ready) valid = 1'b0;
    if (launch) begin
      write = opcode == 4'd4;
      index = argument;
      data = data_low;
    end
    return {valid, write, index, data};
  endfunction

  function automatic string request_text(logic [MGMT_STATE-1:0] state);
    return $sformatf("valid %b write %b index %03h data %08h", state[43], state[42], state[41:32], state[31:0]);
  endfunction

  longint mgmt_edge_ps = -1;
  longint mgmt_forced_ps = -1;
  logic [MGMT_STATE-1:0] mgmt_forced;
  int launch_edges = 0;

  always @(posedge `LEAF_CORE.u_mgmt.clk) begin
    longint at;
    logic [MGMT_INPUTS-1:0] mask;
    logic [MGMT_INPUTS-1:0] early;
    logic [MGMT_INPUTS-1:0] late;
    logic [MGMT_INPUTS-1:0] taken;
    logic [MGMT_STATE-1:0] held;
    logic [MGMT_STATE-1:0] rtl;
    logic [MGMT_STATE-1:0] next;
    at = now_ps();
    #0.001;
    mask = u_mgmt_inputs.moved(at - WINDOW_PS, at, -1);
    held = u_mgmt_state.moved(mgmt_edge_ps, at, mgmt_forced_ps);
    mgmt_edge_ps = at;
    if (mask != 0 && held == 0) begin
      early = u_mgmt_inputs.value_at(at - WINDOW_PS, 1);
      late = u_mgmt_inputs.value_at(at, 0);
      taken = mix(early, late, mask);

      // where launch moved, it and the opcode go by a fixed cycle instead (both old, launch old with the opcode
      // new, both new), so that the load edges of every run hand repl mixed writes, and at different writes of the
      // cell. The seeded choice alone could pass all eight load edges of a run without one.
      if (mask[48]) begin
        case (launch_edges % 3)
          0: taken[48:44] = early[48:44];
          1: taken[48:44] = {early[48], late[47:44]};
          default: taken[48:44] = late[48:44];
        endcase
        launch_edges++;
      end

      next = mgmt_next(taken, u_mgmt_state.value_at(at, 0));
      rtl = {`LEAF_CORE.u_mgmt.leaf_req_valid, `LEAF_CORE.u_mgmt.leaf_req_write, `LEAF_CORE.u_mgmt.leaf_req_index,
             `LEAF_CORE.u_mgmt.leaf_req_data};
      if ($isunknown(next)) begin
        unknown_states++;
        $display("setup: mgmt request at %.3f ns: next state unknown, left as %s", at / 1000.0, request_text(rtl));
      end else if (next !== rtl) begin
        mgmt_forced = next;
        force `LEAF_CORE.u_mgmt.leaf_req_valid = mgmt_forced[43];
        force `LEAF_CORE.u_mgmt.leaf_req_write = mgmt_forced[42];
        force `LEAF_CORE.u_mgmt.leaf_req_index = mgmt_forced[41:32];
        force `LEAF_CORE.u_mgmt.leaf_req_data = mgmt_forced[31:0];
        release `LEAF_CORE.u_mgmt.leaf_req_valid;
        release `LEAF_CORE.u_mgmt.leaf_req_write;
        release `LEAF_CORE.u_mgmt.leaf_req_index;
        release `LEAF_CORE.u_mgmt.leaf_req_data;
        mgmt_forced_ps = now_ps();
        disturbed_mgmt++;
        $display("setup: mgmt request at %.3f ns: %s -> %s, %0d of %0d inputs moved", at / 1000.0, request_text(rtl),
                 request_text(next), ones(64'(mask)), MGMT_INPUTS);
      end
    end
  end

  // repl take
  leaf_setup_window #(.WIDTH(REPL_INPUTS)) u_repl_inputs (
    .value ({`LEAF_CORE.u_repl.leaf_req_valid, `LEAF_CORE.u_repl.leaf_req_write, `LEAF_CORE.u_repl.leaf_req_index,
             `LEAF_CORE.u_repl.leaf_req_data, `LEAF_CORE.u_repl.sync_rst_n})
  );

  leaf_setup_window #(.WIDTH(REPL_STATE)) u_repl_state (
    .value ({`LEAF_CORE.u_repl.leaf_pending, `LEAF_CORE.u_repl.leaf_write, `LEAF_CORE.u_repl.leaf_index,
             `LEAF_CORE.u_repl.leaf_data})
  );

  function automatic logic [REPL_STATE-1:0] repl_next(logic [REPL_INPUTS-1:0] inputs, logic [REPL_STATE-1:0] state);
    logic valid;
    logic [42:0] request;
    logic sync_rst_n;
    {valid, request, sync_rst_n} = inputs;
    if (!sync_rst_n) return '0;
    if (valid && !state[43]) return {1'b1, request};
    return {1'b0, state[42:0]};
  endfunction

  function automatic string take_text(logic [REPL_STATE-1:0] state);
    return $sformatf("pending %b write %b index %03h data %08h", state[43], state[42], state[41:32], state[31:0]);
  endfunction

  longint repl_edge_ps = -1;
  longint repl_forced_ps = -1;
  logic [REPL_STATE-1:0] repl_forced;

  always @(posedge `LEAF_CORE.u_repl.clk) begin
    longint at;
    logic [REPL_INPUTS-1:0] mask;
    logic [REPL_INPUTS-1:0] taken;
    logic [REPL_STATE-1:0] held;
    logic [REPL_STATE-1:0] rtl;
    logic [REPL_STATE-1:0] next;
    at = now_ps();
    #0.001;
    mask = u_repl_inputs.moved(at - WINDOW_PS, at, -1);
    held = u_repl_state.moved(repl_edge_ps, at, repl_forced_ps);

    // a leaf write that the mgmt request model mixed, offered at this edge and seen taken by the RTL itself
    taken = u_repl_inputs.value_at(at, 0);
    rtl = u_repl_state.value_at(at, 0);
    if (mgmt_forced_ps > repl_edge_ps && taken[44] === 1'b1 && taken[43] === 1'b1 && taken[0] === 1'b1
        && rtl[43] === 1'b0 && `LEAF_CORE.u_repl.leaf_pending === 1'b1 && `LEAF_CORE.u_repl.leaf_write === 1'b1
        && `LEAF_CORE.u_repl.leaf_index === taken[42:33] && `LEAF_CORE.u_repl.leaf_data === taken[32:1]) begin
      mixed_taken++;
      $display("setup: repl took a mixed write at %.3f ns: index %03h data %08h", at / 1000.0, taken[42:33],
               taken[32:1]);
    end
    repl_edge_ps = at;
    if (mask != 0 && held == 0) begin
      taken = mix(u_repl_inputs.value_at(at - WINDOW_PS, 1), u_repl_inputs.value_at(at, 0), mask);
      next = repl_next(taken, u_repl_state.value_at(at, 0));
      rtl = {`LEAF_CORE.u_repl.leaf_pending, `LEAF_CORE.u_repl.leaf_write, `LEAF_CORE.u_repl.leaf_index,
             `LEAF_CORE.u_repl.leaf_data};
      if ($isunknown(next)) begin
        unknown_states++;
        $display("setup: repl take at %.3f ns: next state unknown, left as %s", at / 1000.0, take_text(rtl));
      end else if (next !== rtl) begin
        repl_forced = next;
        force `LEAF_CORE.u_repl.leaf_pending = repl_forced[43];
        force `LEAF_CORE.u_repl.leaf_write = repl_forced[42];
        force `LEAF_CORE.u_repl.leaf_index = repl_forced[41:32];
        force `LEAF_CORE.u_repl.leaf_data = repl_forced[31:0];
        release `LEAF_CORE.u_repl.leaf_pending;
        release `LEAF_CORE.u_repl.leaf_write;
        release `LEAF_CORE.u_repl.leaf_index;
        release `LEAF_CORE.u_repl.leaf_data;
        repl_forced_ps = now_ps();
        disturbed_repl++;
        $display("setup: repl take at %.3f ns: %s -> %s, %0d of %0d inputs moved", at / 1000.0, take_text(rtl),
                 take_text(next), ones(64'(mask)), REPL_INPUTS);
      end
    end
  end

  // edge reset first stage
  leaf_setup_window #(.WIDTH(1)) u_edge_inputs (.value (`LEAF_CORE.u_clk_rst.core_pad_rst_n));
  leaf_setup_window #(.WIDTH(1)) u_edge_state (.value (`LEAF_CORE.u_clk_rst.core_sync_stage[0]));

  longint edge_edge_ps = -1;
  longint edge_forced_ps = -1;
  logic [1:0] edge_forced;

  // a bit of a variable cannot be forced, so both stages are, the second with the value that it just took
  always @(posedge `LEAF_CORE.u_clk_rst.core_clk_free) begin
    longint at;
    logic mask;
    logic held;
    logic [63:0] taken;
    logic next;
    at = now_ps();
    #0.001;
    mask = u_edge_inputs.moved(at - WINDOW_PS, at, -1);
    held = u_edge_state.moved(edge_edge_ps, at, edge_forced_ps);
    edge_edge_ps = at;
    if (mask != 0 && held == 0) begin
      taken = mix(64'(u_edge_inputs.value_at(at - WINDOW_PS, 1)), 64'(u_edge_inputs.value_at(at, 0)), 64'(mask));
      next = taken[0];
      if ($isunknown(next)) begin
        unknown_states++;
        $display("setup: edge reset at %.3f ns: next state unknown, left as core_sync_stage[0] %b", at / 1000.0,
                 `LEAF_CORE.u_clk_rst.core_sync_stage[0]);
      end else if (next !== `LEAF_CORE.u_clk_rst.core_sync_stage[0]) begin
        edge_forced = {`LEAF_CORE.u_clk_rst.core_sync_stage[1], next};
        force `LEAF_CORE.u_clk_rst.core_sync_stage = edge_forced;
        release `LEAF_CORE.u_clk_rst.core_sync_stage;
        edge_forced_ps = now_ps();
        disturbed_edge++;
        $display("setup: edge reset at %.3f ns: core_sync_stage[0] %b -> %b, 1 of 1 inputs moved", at / 1000.0,
                 !next, next);
      end
    end
  end

  // the reset placer, which judges at each core edge whether the next one is the chosen edge of the chosen write
  string points[3] = '{"load", "take", "write"};
  longint core_edge_ps = -1;
  longint core_cycle_ps = 0;
  longint fall_ps = -1;
  longint fall_lead_ps = 0;
  int fall_point = 0;
  int fall_leaf = 0;
  int placed = 0;

  always @(posedge `LEAF_CORE.u_clk_rst.core_clk_free) begin
    longint at;
    longint lead_ps;
    bit due;
    at = now_ps();
    if (core_edge_ps >= 0) core_cycle_ps = at - core_edge_ps;
    core_edge_ps = at;
    if (fall_ps >= 0) begin
      $display("setup: placement %0d, rst_n fell at %.3f ns, %.3f ns before the %s edge of leaf %0d at %.3f ns", placed,
               fall_ps / 1000.0, (at - fall_ps) / 1000.0, points[fall_point], fall_leaf, at / 1000.0);
      fall_ps = -1;
    end
    #0.001;
    if (u_bench.pins.take_armed && u_bench.rst_n === 1'b1 && core_cycle_ps > 0) begin
      case (u_bench.pins.take_point)
        0: due = `LEAF_CORE.u_mgmt.launch === 1'b1 && `LEAF_CORE.u_mgmt.opcode === 4'd4
                 && `LEAF_CORE.u_mgmt.argument[9:0] === 10'(u_bench.pins.take_leaf);
        1: due = `LEAF_CORE.u_repl.leaf_req_valid === 1'b1 && `LEAF_CORE.u_repl.leaf_pending === 1'b0
                 && `LEAF_CORE.u_repl.leaf_req_write === 1'b1
                 && `LEAF_CORE.u_repl.leaf_req_index === 10'(u_bench.pins.take_leaf);
        default: due = `LEAF_CORE.u_repl.leaf_pending === 1'b1 && `LEAF_CORE.u_repl.leaf_write === 1'b1
                       && `LEAF_CORE.u_repl.leaf_index === 10'(u_bench.pins.take_leaf);
      endcase
      if (due) begin
        u_bench.pins.take_armed = 0;
        lead_ps = longint'(u_bench.pins.take_lead * 1000.0);
        #((core_cycle_ps - lead_ps - 1) / 1000.0);
        u_bench.pins.reset_request = 1;
        u_bench.rst_n = 0;
        fall_ps = now_ps();
        fall_point = u_bench.pins.take_point;
        fall_leaf = u_bench.pins.take_leaf;
        placed++;
      end
    end
  end

  // leaf writes at table edges while a placed rst_n is low
  int reset_writes = 0;

  task automatic note_write(int table_index, logic enable, logic write, logic [8:0] addr, logic [31:0] data);
    if (placed > 0 && u_bench.rst_n === 1'b0 && enable !== 1'b0 && write !== 1'b0) begin
      reset_writes++;
      $display("setup: leaf %0d written in reset at %.3f ns: %08h", 2 * addr + table_index, $realtime, data);
    end
  endtask

  always @(posedge `LEAF_CORE.u_repl.u_leaf0.u_sram.A_CLK)
    note_write(0, `LEAF_CORE.u_repl.u_leaf0.u_sram.A_MEN, `LEAF_CORE.u_repl.u_leaf0.u_sram.A_WEN,
               `LEAF_CORE.u_repl.u_leaf0.u_sram.A_ADDR, `LEAF_CORE.u_repl.u_leaf0.u_sram.A_DIN);

  always @(posedge `LEAF_CORE.u_repl.u_leaf1.u_sram.A_CLK)
    note_write(1, `LEAF_CORE.u_repl.u_leaf1.u_sram.A_MEN, `LEAF_CORE.u_repl.u_leaf1.u_sram.A_WEN,
               `LEAF_CORE.u_repl.u_leaf1.u_sram.A_ADDR, `LEAF_CORE.u_repl.u_leaf1.u_sram.A_DIN);

  final begin
    string counts;
    counts = $sformatf("%0d mgmt request, %0d repl take, %0d edge reset, %0d unknown", disturbed_mgmt, disturbed_repl,
                       disturbed_edge, unknown_states);
    $display("leaf setup: %0d placements, disturbances %s, %0d mixed writes taken, %0d leaf writes in reset", placed,
             counts, mixed_taken, reset_writes);
  end

endmodule

`undef LEAF_CORE
