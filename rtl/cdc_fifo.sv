module cdc_fifo #(
  parameter int WIDTH = 34,
  parameter int ADDR_BITS = 5
) (
  input  logic                 wclk,
  input  logic                 wrst_n,
  input  logic                 wpush,
  input  logic [WIDTH-1:0]     wdata,
  output logic [ADDR_BITS:0]   wfree,

  input  logic                 rclk,
  input  logic                 rrst_n,
  output logic                 rvalid,
  output logic [WIDTH-1:0]     rdata,
  input  logic                 rpop,
  output logic [ADDR_BITS:0]   rcount
);

  localparam int DEPTH = 2 ** ADDR_BITS;
  localparam logic [ADDR_BITS:0] FULL = (ADDR_BITS + 1)'(DEPTH);

  function automatic logic [ADDR_BITS:0] gray_to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int index = ADDR_BITS - 1; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // storage has no reset, so the reader keeps valid words while the write side enters reset first
  logic [WIDTH-1:0] storage [DEPTH];

  // pointers
  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_next;
  logic [ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0] read_seen;
  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_next;
  logic [ADDR_BITS:0] write_gray_sync;
  logic [ADDR_BITS:0] write_seen;
  logic [ADDR_BITS:0] count_next;
  logic               read_alive;
  logic               write_alive;

  // write side
  assign write_next = write_binary + (ADDR_BITS + 1)'(wpush);
  assign read_seen = gray_to_binary(read_gray_sync);

  // either side in reset stops the other at once, because a pointer back at zero
  // under a running side would show a false fill
  sync_bit u_read_alive (
    .clk   (wclk),
    .rst_n (rrst_n && wrst_n),
    .d     (1'b1),
    .q     (read_alive)
  );

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      wfree <= '0;
    end else begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
      wfree <= read_alive ? FULL - (write_next - read_seen) : '0;
      assert (!wpush || wfree != '0);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    always_ff @(posedge wclk) begin
      if (wpush && write_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry)) begin
        storage[entry] <= wdata;
      end
    end
  end

  for (genvar index = 0; index <= ADDR_BITS; index++) begin : gen_read_sync
    sync_bit u_sync (
      .clk   (wclk),
      .rst_n (wrst_n),
      .d     (read_gray[index]),
      .q     (read_gray_sync[index])
    );
  end

  // read side
  assign read_next = read_binary + (ADDR_BITS + 1)'(rpop);
  assign write_seen = gray_to_binary(write_gray_sync);
  assign count_next = write_alive ? write_seen - read_next : '0;

  sync_bit u_write_alive (
    .clk   (rclk),
    .rst_n (wrst_n && rrst_n),
    .d     (1'b1),
    .q     (write_alive)
  );

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      rcount <= '0;
      rvalid <= 1'b0;
    end else begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      rcount <= count_next;
      rvalid <= count_next != '0;
      assert (!rpop || rvalid);
    end
  end

  assign rdata = storage[read_binary[ADDR_BITS-1:0]];

  for (genvar index = 0; index <= ADDR_BITS; index++) begin : gen_write_sync
    sync_bit u_sync (
      .clk   (rclk),
      .rst_n (rrst_n),
      .d     (write_gray[index]),
      .q     (write_gray_sync[index])
    );
  end

endmodule
