`timescale 1ns/1ps

module leaf_pins_watch #(
  parameter string NAME = "u_leaf0"
) (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [8:0]  addr,
  input logic [31:0] data
);

  realtime rise = -1;
  int moves = 0;
  int rises = 0;

  always @(posedge clk) begin
    rise = $realtime;
    rises++;
  end

  // a change is judged 1 ps later, so that a rising edge later in the same time step still counts
  task automatic judge(string pin, realtime moved);
    fork
      begin
        #0.001;
        if (rise != moved) begin
          moves++;
          if (moves <= 50)
            $display("%s %s moved at %.3f ns, off the rising edges of A_CLK (last at %.3f ns)", NAME, pin, moved, rise);
        end
      end
    join_none
  endtask

  always @(enable) judge("A_MEN", $realtime);
  always @(write) judge("A_WEN", $realtime);
  always @(addr) judge("A_ADDR", $realtime);
  always @(data) judge("A_DIN", $realtime);

endmodule

module leaf_pins_tb;

  sungari_tb u_bench ();

  leaf_pins_watch #(.NAME("u_leaf0")) u_leaf0_watch (
    .clk    (u_bench.dut.u_core.u_repl.u_leaf0.u_sram.A_CLK),
    .enable (u_bench.dut.u_core.u_repl.u_leaf0.u_sram.A_MEN),
    .write  (u_bench.dut.u_core.u_repl.u_leaf0.u_sram.A_WEN),
    .addr   (u_bench.dut.u_core.u_repl.u_leaf0.u_sram.A_ADDR),
    .data   (u_bench.dut.u_core.u_repl.u_leaf0.u_sram.A_DIN)
  );

  leaf_pins_watch #(.NAME("u_leaf1")) u_leaf1_watch (
    .clk    (u_bench.dut.u_core.u_repl.u_leaf1.u_sram.A_CLK),
    .enable (u_bench.dut.u_core.u_repl.u_leaf1.u_sram.A_MEN),
    .write  (u_bench.dut.u_core.u_repl.u_leaf1.u_sram.A_WEN),
    .addr   (u_bench.dut.u_core.u_repl.u_leaf1.u_sram.A_ADDR),
    .data   (u_bench.dut.u_core.u_repl.u_leaf1.u_sram.A_DIN)
  );

  // leaf write of the repl unit, as the last core edge left it
  bit write_pending = 0;
  realtime core_rise = -1;
  realtime core_cycle = 0;

  always @(posedge u_bench.core_clk) begin
    if (core_rise >= 0) core_cycle = $realtime - core_rise;
    core_rise = $realtime;
    #0.001;
    write_pending = u_bench.dut.u_core.u_repl.leaf_pending === 1'b1 && u_bench.dut.u_core.u_repl.leaf_write === 1'b1;
  end

  // falls of rst_n, judged at the next core edge
  realtime fall = -1;
  bit fall_pending = 0;
  int falls = 0;
  int late_falls = 0;
  int hits = 0;

  always @(negedge u_bench.rst_n) begin
    fall = $realtime;
    fall_pending = write_pending;
    falls++;
  end

  always @(posedge u_bench.core_clk) begin
    if (fall >= 0 && $realtime > fall) begin
      if ($realtime - fall < core_cycle / 4) begin
        late_falls++;
        if (fall_pending) hits++;
      end
      $display("rst_n fell at %.3f ns, %.3f ns before a core_clk edge, %s", fall, $realtime - fall,
               fall_pending ? "with a leaf write pending" : "with no leaf write pending");
      fall = -1;
    end
  end

  final begin
    $display("leaf pins: %0d and %0d A_CLK edges, %0d and %0d moves off them", u_leaf0_watch.rises,
             u_leaf1_watch.rises, u_leaf0_watch.moves, u_leaf1_watch.moves);
    $display("rst_n: %0d falls, %0d under a quarter period before a core_clk edge, %0d of them with a leaf write pending",
             falls, late_falls, hits);
  end

endmodule
