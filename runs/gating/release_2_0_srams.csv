sram,macro,write_clock,write_en_duty,read_clock,read_en_duty,read_not_needed_duty,data_unused_duty,repeated_read_duty,reads,reads_not_needed,gates,not_needed_rule
u_port0.u_header_sram,RM_IHPSG13_2P_256x32_c2_bm_bist,pclk0,4.25,core_clk,5.66,1.41,1.41,0.0,160,40,,"prefetch read of header word 3 of a queue head whose DW0 says 3-DW header (the word is replaced by zero), or a repeated read of the address just read with no write between"
u_port0.u_payload_sram,RM_IHPSG13_2P_512x32_c2_bm_bist,pclk0,46.0,core_clk,45.99,0.0,0.0,0.0,1300,0,,"read that is not a payload word of the stream in the address stage, or a repeated read of the address just read with no write between"
u_port0.u_tx_path.u_replay_buffer,RM_IHPSG13_2P_512x32_c2_bm_bist,core_clk,49.52,pclk0,50.25,0.71,0.71,0.0,1420,20,,"read of a slot that becomes the LCRC or END word of its TLP (read before the length was decoded), or lost when the link went inactive, or a repeated read of the address just read with no write between"
u_port1.u_header_sram,RM_IHPSG13_2P_256x32_c2_bm_bist,pclk1,2.12,core_clk,2.83,0.71,0.71,0.0,80,20,,"prefetch read of header word 3 of a queue head whose DW0 says 3-DW header (the word is replaced by zero), or a repeated read of the address just read with no write between"
u_port1.u_payload_sram,RM_IHPSG13_2P_512x32_c2_bm_bist,pclk1,45.29,core_clk,45.28,0.0,0.0,0.0,1280,0,,"read that is not a payload word of the stream in the address stage, or a repeated read of the address just read with no write between"
u_port1.u_tx_path.u_replay_buffer,RM_IHPSG13_2P_512x32_c2_bm_bist,core_clk,47.4,pclk1,47.42,0.0,0.0,0.0,1340,0,,"read of a slot that becomes the LCRC or END word of its TLP (read before the length was decoded), or lost when the link went inactive, or a repeated read of the address just read with no write between"
u_port2.u_header_sram,RM_IHPSG13_2P_256x32_c2_bm_bist,pclk2,2.12,core_clk,2.83,0.71,0.71,0.0,80,20,,"prefetch read of header word 3 of a queue head whose DW0 says 3-DW header (the word is replaced by zero), or a repeated read of the address just read with no write between"
u_port2.u_payload_sram,RM_IHPSG13_2P_512x32_c2_bm_bist,pclk2,45.29,core_clk,45.28,0.0,0.0,0.0,1280,0,,"read that is not a payload word of the stream in the address stage, or a repeated read of the address just read with no write between"
u_port2.u_tx_path.u_replay_buffer,RM_IHPSG13_2P_512x32_c2_bm_bist,core_clk,47.4,pclk2,47.42,0.0,0.0,0.0,1340,0,,"read of a slot that becomes the LCRC or END word of its TLP (read before the length was decoded), or lost when the link went inactive, or a repeated read of the address just read with no write between"
u_port3.u_header_sram,RM_IHPSG13_2P_256x32_c2_bm_bist,pclk3,2.12,core_clk,2.83,0.71,0.71,0.0,80,20,,"prefetch read of header word 3 of a queue head whose DW0 says 3-DW header (the word is replaced by zero), or a repeated read of the address just read with no write between"
u_port3.u_payload_sram,RM_IHPSG13_2P_512x32_c2_bm_bist,pclk3,45.28,core_clk,45.28,0.0,0.0,0.0,1280,0,,"read that is not a payload word of the stream in the address stage, or a repeated read of the address just read with no write between"
u_port3.u_tx_path.u_replay_buffer,RM_IHPSG13_2P_512x32_c2_bm_bist,core_clk,47.4,pclk3,47.4,0.0,0.0,0.0,1340,0,,"read of a slot that becomes the LCRC or END word of its TLP (read before the length was decoded), or lost when the link went inactive, or a repeated read of the address just read with no write between"
