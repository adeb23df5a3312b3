module sungari (
  input  wire         ing_clk,
  input  wire  [31:0] ing_data,
  input  wire         ing_soc,
  input  wire         ing_valid,
  output wire         ing_ready,
  output wire         egr_clk,
  output wire  [31:0] egr_data,
  output wire         egr_soc,
  output wire         egr_valid,
  input  wire         egr_ready,
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode
);

  logic        ing_clk_core;
  logic [31:0] ing_data_core;
  logic        ing_soc_core;
  logic        ing_valid_core;
  logic        ing_ready_core;
  logic        egr_clk_core;
  logic [31:0] egr_data_core;
  logic        egr_soc_core;
  logic        egr_valid_core;
  logic        egr_ready_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        scan_en_core;
  logic        test_mode_core;

  // ingress bus
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_ing_data
    sg13g2_IOPadIn u_pad (
      .pad (ing_data[bit_index]),
      .p2c (ing_data_core[bit_index])
    );
  end

  sg13g2_IOPadIn u_ing_clk_pad (
    .pad (ing_clk),
    .p2c (ing_clk_core)
  );

  sg13g2_IOPadIn u_ing_soc_pad (
    .pad (ing_soc),
    .p2c (ing_soc_core)
  );

  sg13g2_IOPadIn u_ing_valid_pad (
    .pad (ing_valid),
    .p2c (ing_valid_core)
  );

  sg13g2_IOPadOut30mA u_ing_ready_pad (
    .pad (ing_ready),
    .c2p (ing_ready_core)
  );

  // egress bus
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_egr_data
    sg13g2_IOPadOut30mA u_pad (
      .pad (egr_data[bit_index]),
      .c2p (egr_data_core[bit_index])
    );
  end

  sg13g2_IOPadOut30mA u_egr_clk_pad (
    .pad (egr_clk),
    .c2p (egr_clk_core)
  );

  sg13g2_IOPadOut30mA u_egr_soc_pad (
    .pad (egr_soc),
    .c2p (egr_soc_core)
  );

  sg13g2_IOPadOut30mA u_egr_valid_pad (
    .pad (egr_valid),
    .c2p (egr_valid_core)
  );

  sg13g2_IOPadIn u_egr_ready_pad (
    .pad (egr_ready),
    .p2c (egr_ready_core)
  );

  // control
  sg13g2_IOPadIn u_core_clk_pad (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_rst_n_pad (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_scan_en_pad (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_test_mode_pad (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  // supply pads, connected by the layout flow
  (* keep *) sg13g2_IOPadVdd   pad_vdd_west    ();
  (* keep *) sg13g2_IOPadVss   pad_vss_west    ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_west  ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_north   ();
  (* keep *) sg13g2_IOPadVss   pad_vss_north   ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_east    ();
  (* keep *) sg13g2_IOPadVss   pad_vss_east    ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_east  ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_east  ();
  (* keep *) sg13g2_IOPadVdd   pad_vdd_south   ();
  (* keep *) sg13g2_IOPadVss   pad_vss_south   ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_south ();

  sungari_core u_core (
    .ing_clk   (ing_clk_core),
    .ing_data  (ing_data_core),
    .ing_soc   (ing_soc_core),
    .ing_valid (ing_valid_core),
    .ing_ready (ing_ready_core),
    .egr_clk   (egr_clk_core),
    .egr_data  (egr_data_core),
    .egr_soc   (egr_soc_core),
    .egr_valid (egr_valid_core),
    .egr_ready (egr_ready_core),
    .core_clk  (core_clk_core),
    .rst_n     (rst_n_core),
    .scan_en   (scan_en_core),
    .test_mode (test_mode_core)
  );

endmodule
