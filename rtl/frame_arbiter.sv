module frame_arbiter #(
  parameter int MQ_COUNT = 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [MQ_COUNT-1:0] request,
  input  logic                take,
  output logic                grant_valid,
  output logic [6:0]          grant_queue,
  output logic                busy
);

  localparam int GROUPS = (MQ_COUNT + 7) / 8;
  localparam int SLOTS = GROUPS * 8;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [SLOTS-1:0]           padded;
  logic [6:0]                 pointer;
  logic [GROUPS-1:0]          group_any;
  logic [GROUPS-1:0][2:0]     group_member;
  logic [GROUPS-1:0]          any_next;
  logic [GROUPS-1:0][2:0]     member_next;
  logic                       flush;
  logic [GROUPS-1:0]          group_upper;
  logic                       group_found;
  logic [GROUP_BITS-1:0]      group_index;

  assign padded = SLOTS'(request);

  // the priority pointer moves every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pointer == 7'(SLOTS - 1)) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 7'd1;
    end
  end

  // first level: one winner per group of eight, from the member offset
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0] members;
      logic [7:0] upper;
      logic [2:0] lowest;
      logic [2:0] lowest_upper;
      members = padded[group*8 +: 8];
      upper = members & (8'hff << pointer[2:0]);
      lowest = '0;
      lowest_upper = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (members[bit_index]) begin
          lowest = 3'(bit_index);
        end
        if (upper[bit_index]) begin
          lowest_upper = 3'(bit_index);
        end
      end
      any_next[group] = members != '0;
      member_next[group] = upper != '0 ? lowest_upper : lowest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= '0;
      group_member <= '0;
    end else begin
      group_any <= any_next;
      group_member <= member_next;
    end
  end

  // second level: the group, from the group offset
  always_comb begin
    logic [GROUP_BITS-1:0] lowest;
    logic [GROUP_BITS-1:0] lowest_upper;
    lowest = '0;
    lowest_upper = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      group_upper[group] = group_any[group] && 4'(group) >= pointer[6:3];
      if (group_any[group]) begin
        lowest = GROUP_BITS'(group);
      end
      if (group_upper[group]) begin
        lowest_upper = GROUP_BITS'(group);
      end
    end
    group_found = group_any != '0;
    group_index = group_upper != '0 ? lowest_upper : lowest;
  end

  // a taken grant leaves two stale results in the pipeline, so both are dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
      grant_valid <= 1'b0;
      grant_queue <= '0;
    end else begin
      flush <= take;
      grant_valid <= group_found && !take && !flush;
      grant_queue <= 7'({group_index, group_member[group_index]});
    end
  end

  assign busy = group_any != '0 || grant_valid || flush;

  assert property (@(posedge clk) take |-> grant_valid);

endmodule
