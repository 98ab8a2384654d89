instance,pin,net
spare_c17_buf4_0,A,_004651_
spare_c17_buf4_0,X,eco_index_decode
spare_c17_nor2_0,A,eco_index_decode
spare_c17_nor2_0,B,_004652_
spare_c17_nor2_0,Y,eco_index_flag
spare_c17_delay_0,A,_004654_
spare_c17_delay_0,X,eco_read_index_delayed
spare_c17_inv_0,A,eco_read_index_delayed
spare_c17_inv_0,Y,eco_read_index_n
spare_c17_oai21_0,A1,eco_index_decode
spare_c17_oai21_0,A2,_004652_
spare_c17_oai21_0,B1,eco_read_index_n
spare_c17_oai21_0,Y,eco_read_index_valid
_044545_,A2,eco_read_index_valid
spare_c17_xor2_0,A,u_config.settings_changed
spare_c17_xor2_0,B,spare_c17_high
spare_c17_xor2_0,X,eco_flag_n
spare_c17_nand2_0,A,_004645_
spare_c17_nand2_0,B,eco_index_flag
spare_c17_nand2_0,Y,eco_flag_read_n
spare_c17_mux2_0,A0,eco_flag_n
spare_c17_mux2_0,A1,net24790
spare_c17_mux2_0,S,eco_flag_read_n
spare_c17_mux2_0,X,eco_read_data_n
_047445_,A2,eco_read_data_n
spare_c17_inv_1,A,_010228_
spare_c17_inv_1,Y,eco_setting_write_n
spare_c17_aoi21_0,A1,eco_setting_write_n
spare_c17_aoi21_0,A2,eco_flag_n
spare_c17_aoi21_0,B1,net21875
spare_c17_aoi21_0,Y,eco_flag_next
spare_c17_sdfrtp_0,D,eco_flag_next
spare_c17_sdfrtp_0,Q,u_config.settings_changed
spare_c17_sdfrtp_0,CLK,clknet_leaf_62_core_clk
spare_c17_sdfrtp_0,RESET_B,net17075
spare_c17_sdfrtp_0,SCE,scan_en_0_295
spare_c17_sdfrtp_0,SCD,u_config.resp_data[12]
u_output.record_ctx[58]$_DFF_PP0_,SCD,u_config.settings_changed
