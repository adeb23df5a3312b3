module slot_pool #(
  parameter int SLOT_COUNT = 1024,
  localparam int SLOT_BITS = $clog2(SLOT_COUNT)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 active,

  output logic                 alloc_ready,
  output logic [SLOT_BITS-1:0] alloc_slot,
  output logic [SLOT_BITS:0]   free_count,
  input  logic                 alloc_take,

  input  logic                 free0_valid,
  input  logic [SLOT_BITS-1:0] free0_slot,
  input  logic                 free1_valid,
  input  logic [SLOT_BITS-1:0] free1_slot
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = SLOT_COUNT / GROUP_BITS;
  localparam int INDEX_BITS = $clog2(GROUPS);
  localparam int BLOCK_GROUPS = 8;
  localparam int BLOCKS = GROUPS / BLOCK_GROUPS;

  // used bitmap (the prefetched slot counts as used here)
  logic [GROUPS-1:0][GROUP_BITS-1:0] used;

  // two-level summary of free slots, one cycle behind the bitmap: a bit for each group and one for each block
  // of eight groups, so that neither level of the search is wider than eight
  logic [GROUPS-1:0] summary;
  logic [BLOCKS-1:0] block_summary;
  logic              changed;

  // search, group first and then slot
  logic              group_valid;
  logic [GROUPS-1:0] group_select;
  logic              search;

  // the summary lags, so a new search starts only after the last reservation has reached it
  assign search = !alloc_ready && !group_valid && (|block_summary);

  // first free group as a one-hot select, from the first block and the first group of every block
  logic [BLOCKS-1:0] first_block;
  logic [GROUPS-1:0] first_group;

  always_comb begin
    first_block = '0;
    for (int block = BLOCKS - 1; block >= 0; block--) begin
      if (block_summary[block]) begin
        first_block = BLOCKS'(1) << block;
      end
    end
  end

  for (genvar block = 0; block < BLOCKS; block++) begin : gen_block_search
    logic [BLOCK_GROUPS-1:0] members;
    logic [BLOCK_GROUPS-1:0] first_member;

    assign members = summary[block*BLOCK_GROUPS +: BLOCK_GROUPS];

    always_comb begin
      first_member = '0;
      for (int member = BLOCK_GROUPS - 1; member >= 0; member--) begin
        if (members[member]) begin
          first_member = BLOCK_GROUPS'(1) << member;
        end
      end
    end

    assign first_group[block*BLOCK_GROUPS +: BLOCK_GROUPS] = first_member & {BLOCK_GROUPS{first_block[block]}};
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
      group_select <= '0;
    end else if (search) begin
      group_select <= first_group;
    end
  end

  // slot within the group; the one-hot select makes the group multiplexer an and-or tree
  logic [GROUP_BITS-1:0] group_free;
  logic [INDEX_BITS-1:0] group_index;
  logic [GROUP_BITS-1:0] first_bit;
  logic [3:0]            first_bit_index;

  always_comb begin
    group_free = '0;
    group_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_free = group_free | (~used[group] & {GROUP_BITS{group_select[group]}});
      group_index = group_index | (INDEX_BITS'(group) & {INDEX_BITS{group_select[group]}});
    end
  end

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
  assign reserve_group = group_valid ? group_select : '0;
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

  for (genvar block = 0; block < BLOCKS; block++) begin : gen_block
    logic [BLOCK_GROUPS-1:0] members_free;

    for (genvar member = 0; member < BLOCK_GROUPS; member++) begin : gen_member
      assign members_free[member] = !(&used[block*BLOCK_GROUPS + member]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        block_summary[block] <= 1'b1;
      end else if (changed) begin
        block_summary[block] <= |members_free;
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

  // free slots, the prefetched one included; the change of -1 to +2 is summed first, so that one adder
  // carries it across the 11 bits
  logic [2:0] count_change;

  assign count_change = 3'(free0_valid) + 3'(free1_valid) - 3'(alloc_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= (SLOT_BITS + 1)'(SLOT_COUNT);
    end else begin
      free_count <= free_count + {{(SLOT_BITS - 2){count_change[2]}}, count_change};
      assert (!alloc_take || alloc_ready);
      assert (!free0_valid || (used[free0_slot[SLOT_BITS-1:4]][free0_slot[3:0]] && !(alloc_ready && alloc_slot == free0_slot)));
      assert (!free1_valid || (used[free1_slot[SLOT_BITS-1:4]][free1_slot[3:0]] && !(alloc_ready && alloc_slot == free1_slot)));
      assert (!(free0_valid && free1_valid) || free0_slot != free1_slot);
      assert (!group_valid || (group_free != '0 && $onehot(group_select)));
      assert (free_count <= (SLOT_BITS + 1)'(SLOT_COUNT));
      assert (block_summary == '0 || first_group != '0);
    end
  end

  assign active = free0_valid || free1_valid || alloc_take || changed || group_valid || search;

endmodule
