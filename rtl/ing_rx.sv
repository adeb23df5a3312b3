module ing_rx (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  output logic        active,

  input  logic [31:0] ing_data,
  input  logic        ing_soc,
  input  logic        ing_valid,
  output logic        ing_ready,

  input  logic        core_accepting,

  output logic        fifo_push,
  output logic [33:0] fifo_data,
  input  logic [5:0]  fifo_free
);

  localparam int CELL_WORDS = 14;
  localparam logic [5:0] READY_FREE = 6'd20;

  assign active = rst_n;

  // pad capture
  logic [31:0] capture_data;
  logic        capture_soc;
  logic        capture_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
      capture_soc <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      capture_data <= ing_data;
      capture_soc <= ing_soc;
      capture_valid <= ing_valid;
    end
  end

  // framing
  logic       in_cell;
  logic [3:0] word_index;
  logic       pending_error;
  logic       take;
  logic       stray;

  assign take = capture_valid && (capture_soc || in_cell);
  assign stray = capture_valid && !capture_soc && !in_cell;
  assign fifo_push = take && (fifo_free != '0);
  assign fifo_data = {pending_error && capture_soc, capture_soc, capture_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_cell <= 1'b0;
      word_index <= '0;
    end else if (take) begin
      in_cell <= capture_soc || (word_index != 4'(CELL_WORDS - 1));
      word_index <= capture_soc ? 4'd1 : word_index + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_error <= 1'b0;
    end else if (stray) begin
      pending_error <= 1'b1;
    end else if (fifo_push && capture_soc) begin
      pending_error <= 1'b0;
    end
  end

  // ready to the fabric
  logic accepting;

  sync_bit u_accepting_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (core_accepting),
    .q     (accepting)
  );

  // the word pushed in this cycle is not yet in fifo_free, so it is taken off here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= accepting && (fifo_free - 6'(fifo_push) >= READY_FREE);
    end
  end

endmodule
