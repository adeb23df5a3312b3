module ram_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] mask,
  output logic [31:0] rdata
);
  (* anyseq *) logic [31:0] any_data;
  assign rdata = any_data;
endmodule
