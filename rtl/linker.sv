module linker #(
  parameter int SLOT_COUNT = 1024,
  localparam int SLOT_BITS = $clog2(SLOT_COUNT)
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  output logic        busy,

  input  logic        queue_link_valid,
  input  logic [SLOT_BITS-1:0] queue_link_slot,
  input  logic [SLOT_BITS-1:0] queue_link_next,
  output logic        queue_link_take,

  input  logic        discard_link_valid,
  input  logic [SLOT_BITS-1:0] discard_link_slot,
  input  logic [SLOT_BITS-1:0] discard_link_next,
  output logic        discard_link_take,

  input  logic        link_req_valid,
  output logic        link_req_ready,
  input  logic        link_req_write,
  input  logic [SLOT_BITS-1:0] link_req_slot,
  input  logic [SLOT_BITS-1:0] link_req_next,
  output logic        link_rsp_valid,
  output logic [63:0] link_rsp_desc,

  output logic        req_valid,
  output logic        req_write,
  output logic [2:0]  req_bank,
  output logic [SLOT_BITS-1:0] req_addr,
  output logic [63:0] req_wdata,
  output logic [63:0] req_mask,
  input  logic        ret_valid,
  input  logic [63:0] ret_data
);

  localparam logic [1:0] REQUESTER = 2'd2;
  localparam logic [2:0] DESCRIPTOR_BANK = 3'd7;

  logic [1:0]  phase;
  logic        hold_valid;
  logic        hold_write;
  logic [SLOT_BITS-1:0] hold_slot;
  logic [SLOT_BITS-1:0] hold_next;
  logic [1:0]  turn;
  logic        issue_cycle;
  logic        repl_take;
  logic [SLOT_BITS-1:0] req_next;
  logic [31:0] rsp_desc;

  // phase copy, identical to the crossbar's
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // a request loaded now is held in the next phase, in which this requester owns bank 7
  assign issue_cycle = REQUESTER + phase + 2'd1 == DESCRIPTOR_BANK[1:0];

  // repl request holding register
  assign link_req_ready = !hold_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_write <= 1'b0;
      hold_slot <= '0;
      hold_next <= '0;
    end else if (link_req_valid && !hold_valid) begin
      hold_valid <= 1'b1;
      hold_write <= link_req_write;
      hold_slot <= link_req_slot;
      hold_next <= link_req_next;
    end else if (repl_take) begin
      hold_valid <= 1'b0;
    end
  end

  // rotating choice among queue appends, discard appends and repl
  always_comb begin
    queue_link_take = 1'b0;
    discard_link_take = 1'b0;
    repl_take = 1'b0;
    if (issue_cycle) begin
      case (turn)
        2'd0: begin
          queue_link_take = queue_link_valid;
          discard_link_take = !queue_link_valid && discard_link_valid;
          repl_take = !queue_link_valid && !discard_link_valid && hold_valid;
        end
        2'd1: begin
          discard_link_take = discard_link_valid;
          repl_take = !discard_link_valid && hold_valid;
          queue_link_take = !discard_link_valid && !hold_valid && queue_link_valid;
        end
        default: begin
          repl_take = hold_valid;
          queue_link_take = !hold_valid && queue_link_valid;
          discard_link_take = !hold_valid && !queue_link_valid && discard_link_valid;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (queue_link_take) begin
      turn <= 2'd1;
    end else if (discard_link_take) begin
      turn <= 2'd2;
    end else if (repl_take) begin
      turn <= 2'd0;
    end
  end

  // request register, crossbar port 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_next <= '0;
    end else begin
      req_valid <= queue_link_take || discard_link_take || repl_take;
      if (queue_link_take) begin
        req_write <= 1'b1;
        req_addr <= queue_link_slot;
        req_next <= queue_link_next;
      end else if (discard_link_take) begin
        req_write <= 1'b1;
        req_addr <= discard_link_slot;
        req_next <= discard_link_next;
      end else if (repl_take) begin
        req_write <= hold_write;
        req_addr <= hold_slot;
        req_next <= hold_next;
      end
    end
  end

  assign req_bank = DESCRIPTOR_BANK;
  assign req_wdata = 64'(req_next);
  assign req_mask = 64'({SLOT_BITS{req_write}});

  // return register; the descriptor has nothing above bit 31
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_rsp_valid <= 1'b0;
      rsp_desc <= '0;
    end else begin
      link_rsp_valid <= ret_valid;
      if (ret_valid) begin
        rsp_desc <= ret_data[31:0];
      end
    end
  end

  assign link_rsp_desc = {32'd0, rsp_desc};

  assign busy = hold_valid || req_valid || link_rsp_valid || link_req_valid || ret_valid;

  assert property (@(posedge clk_free) req_valid |-> REQUESTER + phase == DESCRIPTOR_BANK[1:0]);

endmodule
