`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 8.5734;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real WATCH = 2000 * CORE_PERIOD;
  localparam int OUTPUTS = 5;
  localparam string NAMES[OUTPUTS] = '{"ing_ready", "egr_valid", "egr_soc", "egr_clk",
                                        "egr_data while egr_valid is low"};

  // released between the edges of both clocks
  localparam real RESET_LOW = 8 * FABRIC_PERIOD + 3.3;

  logic core_clk = 0;
  logic ing_clk = 0;
  logic rst_n = 1'bx;
  wire ing_ready, egr_clk, egr_soc, egr_valid;
  wire [31:0] egr_data;

  sungari dut (
    .core_clk  (core_clk),
    .ing_clk   (ing_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .ing_data  (32'd0),
    .ing_soc   (1'b0),
    .ing_valid (1'b0),
    .ing_ready (ing_ready),
    .egr_data  (egr_data),
    .egr_soc   (egr_soc),
    .egr_valid (egr_valid),
    .egr_ready (1'b1),
    .egr_clk   (egr_clk)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) ing_clk = ~ing_clk;

  bit watching = 0;
  int failures = 0;
  int unknown[OUTPUTS];
  realtime first[OUTPUTS];
  realtime last_look = -1;
  int core_edges = 0;
  int fabric_edges = 0;
  int ready_rises = 0;
  logic ready_before = 1'bx;

  always @(posedge core_clk) if (watching) core_edges++;
  always @(posedge ing_clk) if (watching) fabric_edges++;

  function automatic void look();
    logic bad[OUTPUTS];
    if ($realtime == last_look) return;
    last_look = $realtime;
    bad = '{$isunknown(ing_ready), $isunknown(egr_valid), $isunknown(egr_soc), $isunknown(egr_clk),
            egr_valid !== 1'b1 && $isunknown(egr_data)};
    for (int k = 0; k < OUTPUTS; k++)
      if (bad[k]) begin
        if (unknown[k] == 0) first[k] = $realtime;
        unknown[k]++;
      end
    if (ready_before === 1'b0 && ing_ready === 1'b1) ready_rises++;
    ready_before = ing_ready;
  endfunction

  // outputs are judged 1 ps after each change, once the time step has settled
  always @(ing_ready, egr_valid, egr_soc, egr_clk, egr_data)
    if (watching) fork
      begin
        #0.001;
        look();
      end
    join_none

  initial begin
    #1;
    rst_n = 0;
    #(RESET_LOW);
    rst_n = 1;
    watching = 1;
    look();
    #(WATCH);
    look();
    watching = 0;

    $display("rst_n low for %.1f ns, then %0d core and %0d fabric cycles watched", RESET_LOW, core_edges, fabric_edges);
    for (int k = 0; k < OUTPUTS; k++)
      if (unknown[k] > 0) begin
        $display("%s unknown at %0d looks, first at %.3f ns", NAMES[k], unknown[k], first[k]);
        failures++;
      end
    if (ready_rises == 0) begin
      $display("ing_ready never rose from 0 to 1, so the reset walk did not end in the window");
      failures++;
    end
    if (failures == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL");
    $finish;
  end

endmodule
