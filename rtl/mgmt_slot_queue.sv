module mgmt_slot_queue #(
  parameter int SLOT_COUNT = 1024,
  localparam int SLOT_BITS = $clog2(SLOT_COUNT)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push_valid,
  output logic                 push_ready,
  input  logic [SLOT_BITS-1:0] push_slot,
  output logic                 pop_valid,
  input  logic                 pop_ready,
  output logic [SLOT_BITS-1:0] pop_slot
);

  logic [2:0]      count;
  logic [3:0][SLOT_BITS-1:0] slots;
  logic            push_fire;
  logic            pop_fire;
  logic [2:0]      write_index;

  assign push_ready = (count != 3'd4);
  assign pop_valid = (count != 3'd0);
  assign push_fire = push_valid && push_ready;
  assign pop_fire = pop_valid && pop_ready;
  assign pop_slot = slots[0];
  assign write_index = count - 3'(pop_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'(push_fire) - 3'(pop_fire);
    end
  end

  // shift register with the head in entry 0
  for (genvar entry = 0; entry < 4; entry++) begin : gen_entry
    logic load_push;
    logic load_shift;

    assign load_push = push_fire && (write_index == 3'(entry));
    if (entry < 3) begin : gen_shift
      assign load_shift = pop_fire && (count > 3'(entry + 1));
    end else begin : gen_last
      assign load_shift = 1'b0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slots[entry] <= '0;
      end else if (load_push) begin
        slots[entry] <= push_slot;
      end else if (load_shift) begin
        slots[entry] <= slots[(entry + 1) % 4];
      end
    end
  end

  assert property (@(posedge clk) count <= 3'd4);

endmodule
