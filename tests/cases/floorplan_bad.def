VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sungari ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2930000 2930000 ) ;
ROW ROW_0 CoreSite 365040 365040 N DO 4583 BY 575 STEP 480 3780 ;
COMPONENTS 25 ;
- u_core.u_xbar.gen_bank\[0\].u_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 365040 1763090 ) N ;
- u_core.u_xbar.gen_bank\[1\].u_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 365040 1461750 ) FS ;
- u_core.u_xbar.gen_bank\[2\].u_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 365040 1250410 ) N ;
- u_core.u_xbar.gen_bank\[3\].u_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 365040 949070 ) FS ;
- u_core.u_xbar.gen_bank\[4\].u_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1780400 1763090 ) N ;
- u_core.u_xbar.gen_bank\[5\].u_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1780400 1461750 ) N ;
- u_core.u_xbar.gen_bank\[6\].u_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1780400 1250410 ) N ;
- u_core.u_xbar.gen_bank\[7\].u_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1780400 949070 ) FS ;
- u_core.u_conn.u_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 365040 2347160 ) N ;
- u_core.u_repl.u_leaf0.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2148200 365040 ) FS ;
- u_core.u_repl.u_leaf1.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2148200 2347160 ) FS ;
- gen_ing_data\[0\].u_pad sg13g2_IOPadIn + FIXED ( 140000 500000 ) E ;
- gen_ing_data\[1\].u_pad sg13g2_IOPadIn + FIXED ( 140000 400000 ) E ;
- pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 600000 ) E ;
- u_ing_clk_pad sg13g2_IOPadIn + FIXED ( 400000 2610000 ) S ;
- gen_egr_data\[0\].u_pad sg13g2_IOPadOut30mA + FIXED ( 2610000 2400000 ) W ;
- u_egr_clk_pad sg13g2_IOPadOut30mA + FIXED ( 2400000 140000 ) N ;
- u_core.u_ing_rx.capture_data_reg\[0\] sg13g2_sdfrbp_1 + PLACED ( 1200000 1500000 ) N ;
- u_core.u_ing_rx.capture_data_reg\[1\] sg13g2_sdfrbp_1 + PLACED ( 1152000 1800000 ) N ;
- u_core.u_egr_tx.egr_data_reg\[0\] sg13g2_sdfrbp_1 + PLACED ( 1600000 1200000 ) N ;
- u_core.hold_buffer sg13g2_buf_1 + PLACED ( 1300000 1500000 ) N ;
- corner_south_west sg13g2_Corner + FIXED ( 140000 140000 ) N ;
- corner_south_east sg13g2_Corner + FIXED ( 2610000 140000 ) FN ;
- corner_north_west sg13g2_Corner + FIXED ( 140000 2610000 ) FS ;
- corner_north_east sg13g2_Corner + FIXED ( 2610000 2610000 ) S ;
END COMPONENTS
NETS 9 ;
- ing_data[0] ( PIN ing_data[0] ) ( gen_ing_data\[0\].u_pad pad ) + USE SIGNAL ;
- ing_data[1] ( PIN ing_data[1] ) ( gen_ing_data\[1\].u_pad pad ) + USE SIGNAL ;
- egr_data[0] ( PIN egr_data[0] ) ( gen_egr_data\[0\].u_pad pad ) + USE SIGNAL ;
- ing_clk ( PIN ing_clk ) ( u_ing_clk_pad pad ) + USE SIGNAL ;
- egr_clk ( PIN egr_clk ) ( u_egr_clk_pad pad ) + USE SIGNAL ;
- ing_data_core\[0\] ( gen_ing_data\[0\].u_pad p2c ) ( u_core.hold_buffer A ) + USE SIGNAL
  + ROUTED TopMetal1 ( 325000 540000 ) ( 1300000 * ) ;
- scan_in_first ( u_core.hold_buffer X ) ( u_core.u_ing_rx.capture_data_reg\[0\] SCD ) + USE SIGNAL ;
- scan_next ( u_core.u_ing_rx.capture_data_reg\[0\] Q ) ( u_core.u_ing_rx.capture_data_reg\[1\] SCD ) + USE SIGNAL ;
- egr_data_core\[0\] ( u_core.u_egr_tx.egr_data_reg\[0\] Q ) ( gen_egr_data\[0\].u_pad c2p ) + USE SIGNAL ;
END NETS
END DESIGN
