`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;

  logic core_clk = 0;
  logic ing_clk = 0;
  logic [31:0] ing_data = '0;
  wire [31:0] egr_data;
  wire egr_clk, egr_soc, egr_valid, ing_ready;

  sungari dut (
    .core_clk  (core_clk),
    .ing_clk   (ing_clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .ing_data  (ing_data),
    .ing_soc   (1'b0),
    .ing_valid (1'b0),
    .ing_ready (ing_ready),
    .egr_data  (egr_data),
    .egr_soc   (egr_soc),
    .egr_valid (egr_valid),
    .egr_ready (1'b0),
    .egr_clk   (egr_clk)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  int length[CHAINS];
  int longest = 0;
  int pattern;
  int cycles;
  logic sent[CHAINS][];
  logic seen[CHAINS][];
  bit [31:0] lfsr[CHAINS];
  bit flip[CHAINS];
  int failures = 0;

  // the delay at which the pattern does come back, or -1
  function automatic int returned_after(int chain);
    for (int delay = 1; delay <= cycles - pattern; delay++) begin
      bit match = 1;
      for (int cycle = 0; cycle < pattern && match; cycle++)
        if (seen[chain][cycle + delay] !== (sent[chain][cycle] ^ flip[chain])) match = 0;
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan shift: no length for chain %0d (+chain%0d=N)", chain, chain);
      flip[chain] = $test$plusargs($sformatf("invert%0d", chain));
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h9e37_79b9 * (chain + 1);
    end

    // a pattern longer than any chain, then zeros, so that a chain up to 256 flops too long still returns it
    pattern = longest + 256;
    cycles = pattern + longest + 256;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // sample, then drive, on the falling edge, half a period from the shift edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = egr_data[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = cycle < pattern ? lfsr[chain][0] : 1'b0;
        ing_data[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int cycle = 0; cycle < pattern; cycle++)
        if (seen[chain][cycle + length[chain]] !== (sent[chain][cycle] ^ flip[chain])) begin
          if (first_wrong < 0) first_wrong = cycle + length[chain];
          wrong++;
        end
      if (wrong == 0) begin
        $display("chain %0d returns %0d bits after %0d cycles", chain, pattern, length[chain]);
      end else begin
        automatic int delay = returned_after(chain);
        failures++;
        if (delay < 0)
          $display("chain %0d FAILS: %0d of %0d bits wrong from cycle %0d, and the pattern never returns",
                   chain, wrong, pattern, first_wrong);
        else
          $display("chain %0d FAILS: the pattern returns after %0d cycles, not %0d", chain, delay, length[chain]);
      end
    end
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
