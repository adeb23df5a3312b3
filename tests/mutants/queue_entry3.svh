  // Mutant 8 of the derivative's draw: 'write_index == 3'(entry)' stuck at 1 in entry 3's load_push, so that every
  // push also loads entry 3. The mutant's entries are modelled beside the design's, with the same count, and its
  // head must equal the design's in every cycle.
  logic [3:0][SLOT_BITS-1:0] mutant_slots;

  for (genvar entry = 0; entry < 4; entry++) begin : gen_mutant
    logic mutant_push;
    logic mutant_shift;

    if (entry == 3) begin : gen_changed
      assign mutant_push = push_fire;
    end else begin : gen_kept
      assign mutant_push = push_fire && (write_index == 3'(entry));
    end
    if (entry < 3) begin : gen_shift
      assign mutant_shift = pop_fire && (count > 3'(entry + 1));
    end else begin : gen_last
      assign mutant_shift = 1'b0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mutant_slots[entry] <= '0;
      end else if (mutant_push) begin
        mutant_slots[entry] <= push_slot;
      end else if (mutant_shift) begin
        mutant_slots[entry] <= mutant_slots[(entry + 1) % 4];
      end
    end
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    assume (rst_n == started);
    if (rst_n) begin
      assert (count <= 3'd4);
      assert (mutant_slots[0] == slots[0]);
      assert (mutant_slots[1] == slots[1]);
      assert (mutant_slots[2] == slots[2]);
`ifdef WRONG_INVARIANT
      assert (mutant_slots[3] == slots[3]);
`else
      assert (count != 3'd4 || mutant_slots[3] == slots[3]);
`endif
      // the outputs: the head slot in every cycle, valid or not
      assert (mutant_slots[0] == pop_slot);
    end
  end
