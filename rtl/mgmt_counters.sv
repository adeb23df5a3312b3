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

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else if (step[index] != 2'd0) begin
        count[index] <= count[index] + 32'(step[index]);
      end
    end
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
