module clock_invert (
  input  logic clk,
  output logic inverted_clk
);

  sg13g2_inv_4 u_cell (
    .A (clk),
    .Y (inverted_clk)
  );

endmodule
