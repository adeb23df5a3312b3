# release 2.3 on release 2.2's database: selective CLP-1 discard, made of two spare groups (plan, section
# Release 2.3). Each line is a reconnection: cone, instance, pin and the net that the pin goes to.

# control register bit 30, on a leaf of the control register's clock gate, loaded with the write data
register spare_56_flop_0 CLK clknet_0__00922_
register spare_56_flop_0 D _17577_
register spare_56_flop_0 RESET_B net10243
register spare_56_flop_0 Q eco_clp_enable

# reply word bit 30: the enable in the CTRL_READ reply, the write data in the CTRL_WRITE reply, in the group
# beside the reply register
reply spare_37_inv_0 A eco_clp_enable
reply spare_37_inv_0 Y eco_clp_enable_n
reply spare_37_nor2_0 A net8212
reply spare_37_nor2_0 B eco_clp_enable_n
reply spare_37_nor2_0 Y eco_clp_read
reply spare_37_mux2_0 S _11270_
reply spare_37_mux2_0 A0 eco_clp_read
reply spare_37_mux2_0 A1 _17577_
reply spare_37_mux2_0 X eco_reply_clp
reply spare_37_mux2_1 S eco_reply_clp
reply spare_37_mux2_1 A0 _17593_
reply spare_37_mux2_1 A1 eco_reply_clp
reply spare_37_mux2_1 X eco_result_low_30
reply u_core.u_mgmt.gen_payload\[11\].replied\[30\]$_DFFE_PN0P_ D eco_result_low_30

# decision: a CLP-1 cell of a replicate connection that would be stored while slots are short is discarded
decide spare_42_nand2_0 A eco_clp_enable
decide spare_42_nand2_0 B u_core.u_ing_proc.bank_high\[0\]
decide spare_42_nand2_0 Y eco_clp_cell_n
decide spare_42_nand2_1 A _03527_
decide spare_42_nand2_1 B _03488_
decide spare_42_nand2_1 Y eco_short_n
decide spare_42_nor2_0 A eco_clp_cell_n
decide spare_42_nor2_0 B eco_short_n
decide spare_42_nor2_0 Y eco_clp_discard
decide spare_42_mux2_0 S eco_clp_discard
decide spare_42_mux2_0 A0 _04555_
decide spare_42_mux2_0 A1 _03589_
decide spare_42_mux2_0 X eco_outcome_2
decide u_core.u_ing_proc.cell_outcome\[2\]$_DFFE_PN0P_ D eco_outcome_2
decide _35807_ C eco_outcome_2
