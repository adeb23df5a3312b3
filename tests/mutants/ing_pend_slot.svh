  logic started = 1'b0;
  logic [8:0] last_cell_slot = '0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_cell_slot <= cell_slot;
  end

  always_comb begin
    assume (rst_n == started);
    if (rst_n && started) begin
      assert (!pend[2] || pend_slot[2] == cell_slot);
`ifdef WRONG_PROPERTY
      assert (!pend[2] || pend_tag[2] == cell_tag);
`else
      assert (!pend[2] || pend_slot[2] == last_cell_slot);
`endif
    end
  end
