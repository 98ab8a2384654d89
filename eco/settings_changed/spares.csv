spare,kind,cluster,cone,function
spare_c17_buf4_0,buf4,c17,index check,release 1.1's decode of the index's upper bits buffered for two loads
spare_c17_nor2_0,nor2,c17,index check,index is 0x07
spare_c17_delay_0,delay,c17,index check,release 1.1's read index decode buffered for a light load on its weak driver
spare_c17_inv_0,inv,c17,index check,release 1.1's read index decode inverted
spare_c17_oai21_0,oai21,c17,index check,index valid for a read: release 1.1's decode or index 0x07
spare_c17_xor2_0,xor2,c17,read data,flag inverted (the other input tied high)
spare_c17_nand2_0,nand2,c17,read data,not a read of index 0x07
spare_c17_mux2_0,mux2,c17,read data,read data bit 0 inverted: the flag at a read of 0x07
spare_c17_inv_1,inv,c17,settings-changed flag,setting write inverted
spare_c17_aoi21_0,aoi21,c17,settings-changed flag,next flag value: set by a setting write and cleared by clear counters
spare_c17_sdfrtp_0,sdfrtp,c17,settings-changed flag,flag register u_config.settings_changed
