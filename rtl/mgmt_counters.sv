module mgmt_counters (
  input  logic        clk,
  input  logic        rst_n,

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
  input  logic        cnt_cells_marked,

  input  logic [3:0]  read_index,
  output logic [31:0] read_data
);

  localparam int COUNTERS = 13;

  logic [COUNTERS-1:0][1:0]  step;
  logic [COUNTERS-1:0][31:0] count;

  // steps in counter index order
  assign step[0] = {1'b0, cnt_accepted};
  assign step[1] = {1'b0, cnt_drop_disabled};
  assign step[2] = {1'b0, cnt_drop_framing};
  assign step[3] = {1'b0, cnt_drop_no_slot};
  assign step[4] = {1'b0, cnt_drop_discard};
  assign step[5] = {1'b0, cnt_drop_no_leaf};
  assign step[6] = 2'(cnt_frames_discarded) + 2'(cnt_table_frames_discarded);
  assign step[7] = {1'b0, cnt_frames_aged};
  assign step[8] = {1'b0, cnt_frames_merged};
  assign step[9] = {1'b0, cnt_cells_sent};
  assign step[10] = {1'b0, cnt_mgmt_cells};
  assign step[11] = {1'b0, cnt_egress_lost};
  assign step[12] = {1'b0, cnt_cells_marked};

  // Each counter is kept in three parts, bits 7:0, 15:8 and 31:16, and the carries between them come from registered
  // flags that say whether a part is all ones (or, for the lowest part, one short of it), so that no carry runs
  // through more than one part in a cycle. The flags follow the parts exactly: each is set from the part's next value.
  logic [COUNTERS-1:0] low_ones;
  logic [COUNTERS-1:0] low_short;
  logic [COUNTERS-1:0] middle_ones;

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic [8:0]  low_sum;
    logic        low_carry;
    logic [7:0]  middle_next;
    logic        middle_carry;

    assign low_sum = 9'(count[index][7:0]) + 9'(step[index]);
    assign low_carry = (step[index] == 2'd1 && low_ones[index])
                    || (step[index] == 2'd2 && (low_ones[index] || low_short[index]));
    assign middle_next = count[index][15:8] + 8'(low_carry);
    assign middle_carry = low_carry && middle_ones[index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[index] <= '0;
        low_ones[index] <= 1'b0;
        low_short[index] <= 1'b0;
        middle_ones[index] <= 1'b0;
      end else if (step[index] != 2'd0) begin
        count[index][7:0] <= low_sum[7:0];
        count[index][15:8] <= middle_next;
        count[index][31:16] <= count[index][31:16] + 16'(middle_carry);
        low_ones[index] <= (low_sum[7:0] == 8'hff);
        low_short[index] <= (low_sum[7:0] == 8'hfe);
        middle_ones[index] <= (middle_next == 8'hff);
      end
    end

    // the flags mirror the count
    assert property (@(posedge clk) disable iff (!rst_n)
      low_ones[index] == (count[index][7:0] == 8'hff) && low_short[index] == (count[index][7:0] == 8'hfe)
      && middle_ones[index] == (count[index][15:8] == 8'hff));
    // the parts together add the step
    assert property (@(posedge clk) disable iff (!rst_n)
      {middle_carry, middle_next, low_sum[7:0]} == 17'(count[index][15:0]) + 17'(step[index]));
  end

  always_comb begin
    read_data = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (read_index == 4'(index)) begin
        read_data = count[index];
      end
    end
  end

endmodule
