module cell_xbar #(
  parameter int SLOT_COUNT = 1024,
  localparam int SLOT_BITS = $clog2(SLOT_COUNT)
) (
  input  logic             clk,
  input  logic             clk_free,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       req_valid,
  input  logic [3:0]       req_write,
  input  logic [3:0][2:0]  req_bank,
  input  logic [3:0][SLOT_BITS-1:0] req_addr,
  input  logic [3:0][63:0] req_wdata,
  input  logic [3:0][63:0] req_mask,
  output logic [3:0]       ret_valid,
  output logic [3:0][63:0] ret_data,
  output logic             active
);

  logic [1:0] phase;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  logic [7:0]       input_valid;
  logic [7:0]       tag_valid;
  logic [7:0][3:0]  output_return;
  logic [7:0][63:0] output_data;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    localparam logic [2:0] BANK = 3'(bank);

    // owner in this phase
    logic [1:0] owner;
    logic       hit;

    assign owner = BANK[1:0] - phase;
    assign hit = req_valid[owner] && (req_bank[owner] == BANK);

    // bank input register
    logic        input_clk;
    logic        input_write;
    logic [1:0]  input_requester;
    logic [SLOT_BITS-1:0] input_addr;
    logic [63:0] input_wdata;
    logic [63:0] input_mask;

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (test_enable),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        input_valid[bank] <= 1'b0;
      end else begin
        input_valid[bank] <= hit;
      end
    end

    always_ff @(posedge input_clk or negedge rst_n) begin
      if (!rst_n) begin
        input_write <= 1'b0;
        input_requester <= '0;
        input_addr <= '0;
        input_wdata <= '0;
      end else begin
        input_write <= req_write[owner];
        input_requester <= owner;
        input_addr <= req_addr[owner];
        input_wdata <= req_wdata[owner];
      end
    end

    // only the descriptor bank takes a partial write, so the mask register is kept there alone
    if (bank == 7) begin : gen_mask
      always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
          input_mask <= '0;
        end else begin
          input_mask <= req_mask[owner];
        end
      end
    end else begin : gen_full_mask
      assign input_mask = '1;
    end

    // bank memory
    // the memory's gate sits on the free clock, so that its clock can be taken early enough for the read
    logic        ram_clk;
    logic [63:0] ram_rdata;

    clock_gate u_ram_gate (
      .clk         (clk_free),
      .enable      (input_valid[bank]),
      .test_enable (test_enable),
      .gated_clk   (ram_clk)
    );

    ram_1024x64 u_ram (
      .clk    (ram_clk),
      .enable (input_valid[bank]),
      .write  (input_write),
      .read   (!input_write),
      .addr   (input_addr),
      .wdata  (input_wdata),
      .mask   (input_mask),
      .rdata  (ram_rdata)
    );

    // read tag beside the memory
    logic [1:0] tag_requester;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid[bank] <= 1'b0;
        tag_requester <= '0;
      end else begin
        tag_valid[bank] <= input_valid[bank] && !input_write;
        tag_requester <= input_requester;
      end
    end

    // bank output register
    logic output_clk;

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (tag_valid[bank]),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    logic [63:0] read_data;

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data <= '0;
      end else begin
        read_data <= ram_rdata;
      end
    end

    assign output_data[bank] = read_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        output_return[bank] <= '0;
      end else begin
        output_return[bank] <= tag_valid[bank] ? 4'(1 << tag_requester) : 4'd0;
      end
    end

    if (bank != 7) begin : gen_mask_check
      assert property (@(posedge clk_free) hit && req_write[owner] |-> &req_mask[owner]);
    end
  end

  // ownership
  for (genvar requester = 0; requester < 4; requester++) begin : gen_owner_check
    localparam logic [1:0] REQUESTER = 2'(requester);

    assert property (@(posedge clk_free) req_valid[requester] |-> req_bank[requester][1:0] == REQUESTER + phase);
  end

  // return multiplexer, one-hot by the output tags
  always_comb begin
    ret_valid = '0;
    ret_data = '0;
    for (int requester = 0; requester < 4; requester++) begin
      for (int bank = 0; bank < 8; bank++) begin
        ret_valid[requester] = ret_valid[requester] | output_return[bank][requester];
        ret_data[requester] = ret_data[requester] | (output_data[bank] & {64{output_return[bank][requester]}});
      end
    end
  end

  assign active = (|req_valid) || (|input_valid) || (|tag_valid) || (|output_return);

endmodule
