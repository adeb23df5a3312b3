module egr_tx (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        count_rst_n,
  output logic        active,

  input  logic        egr_ready,
  output logic        egr_clk,
  output logic [31:0] egr_data,
  output logic        egr_soc,
  output logic        egr_valid,

  input  logic        fifo_rvalid,
  input  logic [32:0] fifo_rdata,
  input  logic [5:0]  fifo_rcount,
  output logic        fifo_pop,
  output logic [1:0]  sent_gray
);

  localparam int CELL_WORDS = 14;

  // The forwarded clock rises at the falling edge of the fabric clock, so that the bus changes near the middle of
  // its window at the pins. The layout delays this one net to center the bus in that window at both corners.
  clock_invert u_egr_clk_invert (
    .clk          (clk_free),
    .inverted_clk (egr_clk)
  );

  logic ready;

  sync_bit u_ready_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (egr_ready),
    .q     (ready)
  );

  // cell start and word pops
  logic       sending;
  logic [3:0] word_index;
  logic       head_soc;
  logic       start;
  logic       drop;
  logic       send;

  assign head_soc = fifo_rdata[32];
  assign start = !sending && ready && fifo_rvalid && head_soc && (fifo_rcount >= 6'(CELL_WORDS));
  assign drop = !sending && fifo_rvalid && !head_soc;
  assign send = start || (sending && fifo_rvalid);
  assign fifo_pop = send || drop;

  // the fifo empties under a cell only while its write side enters reset, and the cell is then cut short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      word_index <= '0;
    end else if (start) begin
      sending <= 1'b1;
      word_index <= 4'd1;
    end else if (sending) begin
      sending <= fifo_rvalid && (word_index != 4'(CELL_WORDS - 1));
      word_index <= word_index + 4'd1;
    end
  end

  // output registers, data zero between cells
  logic egr_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_soc <= 1'b0;
      egr_last <= 1'b0;
      egr_data <= '0;
    end else begin
      egr_valid <= send;
      egr_soc <= start;
      egr_last <= sending && fifo_rvalid && word_index == 4'(CELL_WORDS - 1);
      egr_data <= send ? fifo_rdata[31:0] : '0;
    end
  end

  // cells that left whole, in Gray code for the core side. A last word that the fabric reset clears from the bus
  // is not counted, and only the chip reset clears the count, so the core can read it while this domain is in reset.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      sent_gray <= '0;
    end else if (egr_valid && egr_last) begin
      sent_gray <= {sent_gray[0], !sent_gray[1]};
    end
  end

  assign active = fifo_rvalid || sending || egr_valid;

  assert property (@(posedge clk_free) disable iff (!rst_n) !egr_valid |-> (egr_data == '0) && !egr_soc);

endmodule
