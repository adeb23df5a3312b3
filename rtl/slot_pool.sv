module slot_pool #(
  parameter int SLOT_COUNT = 1024,
  localparam int SLOT_BITS = $clog2(SLOT_COUNT)
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               active,

  output logic               alloc_ready,
  output logic [SLOT_BITS-1:0] alloc_slot,
  output logic [SLOT_BITS:0] free_count,
  input  logic               alloc_take,

  input  logic               free0_valid,
  input  logic [SLOT_BITS-1:0] free0_slot,
  input  logic               free1_valid,
  input  logic [SLOT_BITS-1:0] free1_slot
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = SLOT_COUNT / GROUP_BITS;
  localparam int INDEX_BITS = $clog2(GROUPS);

  // used bitmap (the prefetched slot counts as used here)
  logic [GROUPS-1:0][GROUP_BITS-1:0] used;

  // group summary of free slots, one cycle behind the bitmap
  logic [GROUPS-1:0] summary;
  logic              changed;

  // search, group first and then slot
  logic              group_valid;
  logic [INDEX_BITS-1:0] group_index;
  logic              search;

  // the summary lags, so a new search starts only after the last reservation has reached it
  assign search = !alloc_ready && !group_valid && (|summary);

  logic [INDEX_BITS-1:0] first_group;

  always_comb begin
    first_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (summary[group]) begin
        first_group = INDEX_BITS'(group);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= search;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_index <= '0;
    end else if (search) begin
      group_index <= first_group;
    end
  end

  // slot within the group
  logic [GROUP_BITS-1:0] group_free;
  logic [GROUP_BITS-1:0] first_bit;
  logic [3:0]            first_bit_index;

  assign group_free = ~used[group_index];

  always_comb begin
    first_bit = '0;
    first_bit_index = '0;
    for (int index = GROUP_BITS - 1; index >= 0; index--) begin
      if (group_free[index]) begin
        first_bit = GROUP_BITS'(1) << index;
        first_bit_index = 4'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
    end else if (group_valid) begin
      alloc_ready <= 1'b1;
    end else if (alloc_take) begin
      alloc_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_slot <= '0;
    end else if (group_valid) begin
      alloc_slot <= {group_index, first_bit_index};
    end
  end

  // bitmap update from decoded group and bit selects
  logic [GROUPS-1:0]     free0_group;
  logic [GROUPS-1:0]     free1_group;
  logic [GROUPS-1:0]     reserve_group;
  logic [GROUP_BITS-1:0] free0_bit;
  logic [GROUP_BITS-1:0] free1_bit;

  assign free0_group = free0_valid ? GROUPS'(1) << free0_slot[SLOT_BITS-1:4] : '0;
  assign free1_group = free1_valid ? GROUPS'(1) << free1_slot[SLOT_BITS-1:4] : '0;
  assign reserve_group = group_valid ? GROUPS'(1) << group_index : '0;
  assign free0_bit = GROUP_BITS'(1) << free0_slot[3:0];
  assign free1_bit = GROUP_BITS'(1) << free1_slot[3:0];

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic                  group_event;
    logic [GROUP_BITS-1:0] freed;
    logic [GROUP_BITS-1:0] reserved;

    assign group_event = free0_group[group] || free1_group[group] || reserve_group[group];
    assign freed = ({GROUP_BITS{free0_group[group]}} & free0_bit) | ({GROUP_BITS{free1_group[group]}} & free1_bit);
    assign reserved = {GROUP_BITS{reserve_group[group]}} & first_bit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        used[group] <= '0;
      end else if (group_event) begin
        used[group] <= (used[group] | reserved) & ~freed;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        summary[group] <= 1'b1;
      end else if (changed) begin
        summary[group] <= !(&used[group]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed <= 1'b0;
    end else begin
      changed <= free0_valid || free1_valid || group_valid;
    end
  end

  // free slots, the prefetched one included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= (SLOT_BITS + 1)'(SLOT_COUNT);
    end else begin
      free_count <= free_count + (SLOT_BITS + 1)'(free0_valid) + (SLOT_BITS + 1)'(free1_valid) - (SLOT_BITS + 1)'(alloc_take);
      assert (!alloc_take || alloc_ready);
      assert (!free0_valid || (used[free0_slot[SLOT_BITS-1:4]][free0_slot[3:0]] && ! (alloc_ready && alloc_slot == free0_slot)));
      assert (!free1_valid || (used[free1_slot[SLOT_BITS-1:4]][free1_slot[3:0]] && ! (alloc_ready && alloc_slot == free1_slot)));
      assert (!(free0_valid && free1_valid) || free0_slot != free1_slot);
      assert (!group_valid || group_free != '0);
    end
  end

  assign active = free0_valid || free1_valid || alloc_take || changed || group_valid || search;

endmodule
