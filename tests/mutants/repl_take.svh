  logic take_mutant;
  assign take_mutant = head_valid && !walk_active && !read_pending &&
    (head_known && list_count == 10'd1 || write_used == '0 && request_free);

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    assume (rst_n == started);

    // every entry of the list holds its own buffer slot, of 512
    assume (!repl_push_valid || list_count < 10'd512);
    assume (!link_rsp_valid || read_pending);
    assume (!repl_push_valid || repl_push_count != '0);

    if (rst_n) begin
`ifdef WRONG_INVARIANT
      assert (!head_valid || list_count > 10'd1);
`else
      assert (!head_valid || list_count != '0);
`endif
      assert (!(read_pending && read_sets_head) || list_count != '0);
      assert (take == take_mutant);
    end
  end
