gate,clock,bits,clk_edges,enable_duty,enable_duty_of_clk_edges
u_completer.u_gate_access,core_clk,62,2827,0.71,0.71
u_completer.u_gate_completer_id,core_clk,16,2827,0.71,0.71
u_completer.u_gate_completion_data,core_clk,32,2827,2.12,2.12
u_completer.u_gate_read_data,core_clk,32,2827,0.71,0.71
u_completer.u_gate_request_data,core_clk,32,2827,0.71,0.71
u_completer.u_gate_request_kind,core_clk,12,2827,0.71,0.71
u_completer.u_gate_request_target,core_clk,26,2827,0.71,0.71
u_completer.u_gate_requester,core_clk,28,2827,0.71,0.71
u_config_space.g_header[0].u_gate_bus_numbers,core_clk,24,2827,5.94,5.94
u_config_space.g_header[0].u_gate_device_control,core_clk,15,2827,5.91,5.91
u_config_space.g_header[0].u_gate_memory_window,core_clk,24,2827,5.91,5.91
u_config_space.g_header[0].u_gate_prefetch_base_upper,core_clk,32,2827,5.91,5.91
u_config_space.g_header[0].u_gate_prefetch_limit_upper,core_clk,32,2827,5.91,5.91
u_config_space.g_header[0].u_gate_prefetch_window,core_clk,24,2827,5.91,5.91
u_config_space.g_header[1].u_gate_bus_numbers,core_clk,24,2827,5.94,5.94
u_config_space.g_header[1].u_gate_device_control,core_clk,15,2827,5.91,5.91
u_config_space.g_header[1].u_gate_memory_window,core_clk,24,2827,5.94,5.94
u_config_space.g_header[1].u_gate_prefetch_base_upper,core_clk,32,2827,5.94,5.94
u_config_space.g_header[1].u_gate_prefetch_limit_upper,core_clk,32,2827,5.94,5.94
u_config_space.g_header[1].u_gate_prefetch_window,core_clk,24,2827,5.94,5.94
u_config_space.g_header[2].u_gate_bus_numbers,core_clk,24,2827,5.94,5.94
u_config_space.g_header[2].u_gate_device_control,core_clk,15,2827,5.91,5.91
u_config_space.g_header[2].u_gate_memory_window,core_clk,24,2827,5.94,5.94
u_config_space.g_header[2].u_gate_prefetch_base_upper,core_clk,32,2827,5.94,5.94
u_config_space.g_header[2].u_gate_prefetch_limit_upper,core_clk,32,2827,5.94,5.94
u_config_space.g_header[2].u_gate_prefetch_window,core_clk,24,2827,5.94,5.94
u_config_space.g_header[3].u_gate_bus_numbers,core_clk,24,2827,5.94,5.94
u_config_space.g_header[3].u_gate_device_control,core_clk,15,2827,5.91,5.91
u_config_space.g_header[3].u_gate_memory_window,core_clk,24,2827,5.94,5.94
u_config_space.g_header[3].u_gate_prefetch_base_upper,core_clk,32,2827,5.94,5.94
u_config_space.g_header[3].u_gate_prefetch_limit_upper,core_clk,32,2827,5.94,5.94
u_config_space.g_header[3].u_gate_prefetch_window,core_clk,24,2827,5.94,5.94
u_config_space.u_gate_captured_id,core_clk,13,2827,5.98,5.98
u_config_space.u_gate_read_data,core_clk,32,2827,0.0,0.0
u_port0.u_credit_cross.g_capture[0].u_gate_captured,core_clk,24,2827,5.87,5.87
u_port0.u_credit_cross.g_capture[1].u_gate_captured,core_clk,24,2827,5.16,5.16
u_port0.u_credit_cross.g_capture[2].u_gate_captured,core_clk,24,2827,5.87,5.87
u_port0.u_credit_cross.g_ring[0].g_entry[0].u_gate_ring,pclk0,22,2826,0.35,0.35
u_port0.u_credit_cross.g_ring[0].g_entry[1].u_gate_ring,pclk0,22,2826,0.39,0.39
u_port0.u_credit_cross.g_ring[0].g_entry[2].u_gate_ring,pclk0,22,2826,0.35,0.35
u_port0.u_credit_cross.g_ring[0].g_entry[3].u_gate_ring,pclk0,22,2826,0.35,0.35
u_port0.u_credit_cross.g_ring[1].g_entry[0].u_gate_ring,pclk0,22,2826,0.18,0.18
u_port0.u_credit_cross.g_ring[1].g_entry[1].u_gate_ring,pclk0,22,2826,0.21,0.21
u_port0.u_credit_cross.g_ring[1].g_entry[2].u_gate_ring,pclk0,22,2826,0.18,0.18
u_port0.u_credit_cross.g_ring[1].g_entry[3].u_gate_ring,pclk0,22,2826,0.18,0.18
u_port0.u_credit_cross.g_ring[2].g_entry[0].u_gate_ring,pclk0,22,2826,0.35,0.35
u_port0.u_credit_cross.g_ring[2].g_entry[1].u_gate_ring,pclk0,22,2826,0.39,0.39
u_port0.u_credit_cross.g_ring[2].g_entry[2].u_gate_ring,pclk0,22,2826,0.35,0.35
u_port0.u_credit_cross.g_ring[2].g_entry[3].u_gate_ring,pclk0,22,2826,0.35,0.35
u_port0.u_fc_sched.g_sent[0].u_gate_sent_credits,pclk0,20,2826,5.45,5.45
u_port0.u_fc_sched.g_sent[1].u_gate_sent_credits,pclk0,20,2826,6.33,6.33
u_port0.u_fc_sched.g_sent[2].u_gate_sent_credits,pclk0,20,2826,6.4,6.4
u_port0.u_ingress_read.g_head[0].g_word[0].u_gate_head_words,core_clk,32,2827,0.18,0.18
u_port0.u_ingress_read.g_head[0].g_word[1].u_gate_head_words,core_clk,32,2827,0.18,0.18
u_port0.u_ingress_read.g_head[0].g_word[2].u_gate_head_words,core_clk,32,2827,0.18,0.18
u_port0.u_ingress_read.g_head[0].g_word[3].u_gate_head_words,core_clk,32,2827,0.18,0.18
u_port0.u_ingress_read.g_head[1].g_word[0].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port0.u_ingress_read.g_head[1].g_word[1].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port0.u_ingress_read.g_head[1].g_word[2].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port0.u_ingress_read.g_head[1].g_word[3].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port0.u_ingress_read.g_head[2].g_word[0].u_gate_head_words,core_clk,32,2827,0.53,0.53
u_port0.u_ingress_read.g_head[2].g_word[1].u_gate_head_words,core_clk,32,2827,0.53,0.53
u_port0.u_ingress_read.g_head[2].g_word[2].u_gate_head_words,core_clk,32,2827,0.53,0.53
u_port0.u_ingress_read.g_head[2].g_word[3].u_gate_head_words,core_clk,32,2827,0.53,0.53
u_port0.u_ingress_read.g_pointers[0].u_gate_read_pointers,core_clk,29,2827,5.31,5.31
u_port0.u_ingress_read.g_pointers[1].u_gate_read_pointers,core_clk,23,2827,5.84,5.84
u_port0.u_ingress_read.g_pointers[2].u_gate_read_pointers,core_clk,23,2827,5.66,5.66
u_port0.u_ingress_read.u_gate_stream,core_clk,43,2827,1.41,1.41
u_port0.u_ingress_write.g_committed[0].u_gate_committed,pclk0,30,2826,0.35,0.35
u_port0.u_ingress_write.g_committed[1].u_gate_committed,pclk0,35,2826,0.88,0.88
u_port0.u_ingress_write.g_committed[2].u_gate_committed,pclk0,35,2826,0.71,0.71
u_port0.u_ingress_write.g_stamp_completion[0].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[10].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[11].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[12].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[13].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[14].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[15].u_gate_stamp_completion,pclk0,6,2826,0.18,0.18
u_port0.u_ingress_write.g_stamp_completion[16].u_gate_stamp_completion,pclk0,6,2826,0.18,0.18
u_port0.u_ingress_write.g_stamp_completion[17].u_gate_stamp_completion,pclk0,6,2826,0.18,0.18
u_port0.u_ingress_write.g_stamp_completion[18].u_gate_stamp_completion,pclk0,6,2826,0.18,0.18
u_port0.u_ingress_write.g_stamp_completion[1].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[2].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[3].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[4].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[5].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[6].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[7].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[8].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_completion[9].u_gate_stamp_completion,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_non_posted[0].u_gate_stamp_non_posted,pclk0,6,2826,0.25,0.25
u_port0.u_ingress_write.g_stamp_non_posted[10].u_gate_stamp_non_posted,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_non_posted[11].u_gate_stamp_non_posted,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_non_posted[1].u_gate_stamp_non_posted,pclk0,6,2826,0.25,0.25
u_port0.u_ingress_write.g_stamp_non_posted[2].u_gate_stamp_non_posted,pclk0,6,2826,0.25,0.25
u_port0.u_ingress_write.g_stamp_non_posted[3].u_gate_stamp_non_posted,pclk0,6,2826,0.25,0.25
u_port0.u_ingress_write.g_stamp_non_posted[4].u_gate_stamp_non_posted,pclk0,6,2826,0.25,0.25
u_port0.u_ingress_write.g_stamp_non_posted[5].u_gate_stamp_non_posted,pclk0,6,2826,0.25,0.25
u_port0.u_ingress_write.g_stamp_non_posted[6].u_gate_stamp_non_posted,pclk0,6,2826,0.25,0.25
u_port0.u_ingress_write.g_stamp_non_posted[7].u_gate_stamp_non_posted,pclk0,6,2826,0.25,0.25
u_port0.u_ingress_write.g_stamp_non_posted[8].u_gate_stamp_non_posted,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.g_stamp_non_posted[9].u_gate_stamp_non_posted,pclk0,6,2826,0.21,0.21
u_port0.u_ingress_write.u_gate_tlp_fields,pclk0,26,2826,1.42,1.42
u_port0.u_ingress_write.u_gate_tlp_placement,pclk0,36,2826,1.42,1.42
u_port0.u_tlp_check.u_gate_receive_seq,pclk0,24,2826,6.44,6.44
u_port0.u_tlp_check.u_gate_seq_number,pclk0,12,2826,1.42,1.42
u_port0.u_tx_path.u_egress_writer.u_gate_commit_gray,core_clk,11,2827,6.54,6.54
u_port0.u_tx_path.u_replay_engine.g_table[0].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[10].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[11].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[12].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[13].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[14].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[15].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[16].u_gate_table_end,pclk0,11,2826,0.04,0.04
u_port0.u_tx_path.u_replay_engine.g_table[17].u_gate_table_end,pclk0,11,2826,0.04,0.04
u_port0.u_tx_path.u_replay_engine.g_table[18].u_gate_table_end,pclk0,11,2826,0.04,0.04
u_port0.u_tx_path.u_replay_engine.g_table[19].u_gate_table_end,pclk0,11,2826,0.04,0.04
u_port0.u_tx_path.u_replay_engine.g_table[1].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[20].u_gate_table_end,pclk0,11,2826,0.04,0.04
u_port0.u_tx_path.u_replay_engine.g_table[21].u_gate_table_end,pclk0,11,2826,0.04,0.04
u_port0.u_tx_path.u_replay_engine.g_table[22].u_gate_table_end,pclk0,11,2826,0.04,0.04
u_port0.u_tx_path.u_replay_engine.g_table[23].u_gate_table_end,pclk0,11,2826,0.04,0.04
u_port0.u_tx_path.u_replay_engine.g_table[2].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[3].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[4].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[5].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[6].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[7].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[8].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.g_table[9].u_gate_table_end,pclk0,11,2826,0.07,0.07
u_port0.u_tx_path.u_replay_engine.u_gate_fill_pointers,pclk0,28,2826,6.44,6.44
u_port0.u_tx_path.u_replay_engine.u_gate_release_pointers,pclk0,28,2826,5.98,5.98
u_port0.u_tx_path.u_tx_framer.u_gate_dllp_bytes,pclk0,32,2826,4.6,4.6
u_port0.u_tx_path.u_tx_framer.u_gate_issue_info,pclk0,24,2826,10.62,10.62
u_port0.u_tx_path.u_tx_framer.u_gate_packet,pclk0,36,2826,1.42,1.42
u_port0.u_tx_path.u_tx_framer.u_gate_tlp_length,pclk0,7,2826,1.42,1.42
u_port1.u_credit_cross.g_capture[0].u_gate_captured,core_clk,24,2827,7.39,7.39
u_port1.u_credit_cross.g_capture[1].u_gate_captured,core_clk,24,2827,7.22,7.22
u_port1.u_credit_cross.g_capture[2].u_gate_captured,core_clk,24,2827,7.75,7.75
u_port1.u_credit_cross.g_ring[0].g_entry[0].u_gate_ring,pclk1,22,2826,2.26,2.26
u_port1.u_credit_cross.g_ring[0].g_entry[1].u_gate_ring,pclk1,22,2826,2.3,2.3
u_port1.u_credit_cross.g_ring[0].g_entry[2].u_gate_ring,pclk1,22,2826,2.3,2.3
u_port1.u_credit_cross.g_ring[0].g_entry[3].u_gate_ring,pclk1,22,2826,2.26,2.26
u_port1.u_credit_cross.g_ring[1].g_entry[0].u_gate_ring,pclk1,22,2826,2.23,2.23
u_port1.u_credit_cross.g_ring[1].g_entry[1].u_gate_ring,pclk1,22,2826,2.26,2.26
u_port1.u_credit_cross.g_ring[1].g_entry[2].u_gate_ring,pclk1,22,2826,2.23,2.23
u_port1.u_credit_cross.g_ring[1].g_entry[3].u_gate_ring,pclk1,22,2826,2.23,2.23
u_port1.u_credit_cross.g_ring[2].g_entry[0].u_gate_ring,pclk1,22,2826,2.37,2.37
u_port1.u_credit_cross.g_ring[2].g_entry[1].u_gate_ring,pclk1,22,2826,2.37,2.37
u_port1.u_credit_cross.g_ring[2].g_entry[2].u_gate_ring,pclk1,22,2826,2.37,2.37
u_port1.u_credit_cross.g_ring[2].g_entry[3].u_gate_ring,pclk1,22,2826,2.37,2.37
u_port1.u_fc_sched.g_sent[0].u_gate_sent_credits,pclk1,20,2826,8.63,8.63
u_port1.u_fc_sched.g_sent[1].u_gate_sent_credits,pclk1,20,2826,7.11,7.11
u_port1.u_fc_sched.g_sent[2].u_gate_sent_credits,pclk1,20,2826,7.08,7.08
u_port1.u_ingress_read.g_head[0].g_word[0].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port1.u_ingress_read.g_head[0].g_word[1].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port1.u_ingress_read.g_head[0].g_word[2].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port1.u_ingress_read.g_head[0].g_word[3].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port1.u_ingress_read.g_head[1].g_word[0].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port1.u_ingress_read.g_head[1].g_word[1].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port1.u_ingress_read.g_head[1].g_word[2].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port1.u_ingress_read.g_head[1].g_word[3].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port1.u_ingress_read.g_head[2].g_word[0].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port1.u_ingress_read.g_head[2].g_word[1].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port1.u_ingress_read.g_head[2].g_word[2].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port1.u_ingress_read.g_head[2].g_word[3].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port1.u_ingress_read.g_pointers[0].u_gate_read_pointers,core_clk,29,2827,7.89,7.89
u_port1.u_ingress_read.g_pointers[1].u_gate_read_pointers,core_clk,23,2827,7.18,7.18
u_port1.u_ingress_read.g_pointers[2].u_gate_read_pointers,core_clk,23,2827,7.18,7.18
u_port1.u_ingress_read.u_gate_stream,core_clk,43,2827,0.71,0.71
u_port1.u_ingress_write.g_committed[0].u_gate_committed,pclk1,30,2826,2.94,2.94
u_port1.u_ingress_write.g_committed[1].u_gate_committed,pclk1,35,2826,2.23,2.23
u_port1.u_ingress_write.g_committed[2].u_gate_committed,pclk1,35,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[0].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[10].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[11].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[12].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[13].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[14].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[15].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[16].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[17].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[18].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[1].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[2].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[3].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[4].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[5].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[6].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[7].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[8].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_completion[9].u_gate_stamp_completion,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[0].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[10].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[11].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[1].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[2].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[3].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[4].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[5].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[6].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[7].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[8].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.g_stamp_non_posted[9].u_gate_stamp_non_posted,pclk1,6,2826,2.23,2.23
u_port1.u_ingress_write.u_gate_tlp_fields,pclk1,26,2826,0.71,0.71
u_port1.u_ingress_write.u_gate_tlp_placement,pclk1,36,2826,0.71,0.71
u_port1.u_tlp_check.u_gate_receive_seq,pclk1,24,2826,7.78,7.78
u_port1.u_tlp_check.u_gate_seq_number,pclk1,12,2826,0.71,0.71
u_port1.u_tx_path.u_egress_writer.u_gate_commit_gray,core_clk,11,2827,7.89,7.89
u_port1.u_tx_path.u_replay_engine.g_table[0].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[10].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[11].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[12].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[13].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[14].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[15].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[16].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[17].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[18].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[19].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[1].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[20].u_gate_table_end,pclk1,11,2826,0.0,0.0
u_port1.u_tx_path.u_replay_engine.g_table[21].u_gate_table_end,pclk1,11,2826,0.0,0.0
u_port1.u_tx_path.u_replay_engine.g_table[22].u_gate_table_end,pclk1,11,2826,0.0,0.0
u_port1.u_tx_path.u_replay_engine.g_table[23].u_gate_table_end,pclk1,11,2826,0.0,0.0
u_port1.u_tx_path.u_replay_engine.g_table[2].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[3].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[4].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[5].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[6].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[7].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[8].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.g_table[9].u_gate_table_end,pclk1,11,2826,0.04,0.04
u_port1.u_tx_path.u_replay_engine.u_gate_fill_pointers,pclk1,28,2826,7.78,7.78
u_port1.u_tx_path.u_replay_engine.u_gate_release_pointers,pclk1,28,2826,7.64,7.64
u_port1.u_tx_path.u_tx_framer.u_gate_dllp_bytes,pclk1,32,2826,2.55,2.55
u_port1.u_tx_path.u_tx_framer.u_gate_issue_info,pclk1,24,2826,5.8,5.8
u_port1.u_tx_path.u_tx_framer.u_gate_packet,pclk1,36,2826,0.71,0.71
u_port1.u_tx_path.u_tx_framer.u_gate_tlp_length,pclk1,7,2826,0.71,0.71
u_port2.u_credit_cross.g_capture[0].u_gate_captured,core_clk,24,2827,7.92,7.92
u_port2.u_credit_cross.g_capture[1].u_gate_captured,core_clk,24,2827,7.22,7.22
u_port2.u_credit_cross.g_capture[2].u_gate_captured,core_clk,24,2827,7.22,7.22
u_port2.u_credit_cross.g_ring[0].g_entry[0].u_gate_ring,pclk2,22,2826,2.41,2.41
u_port2.u_credit_cross.g_ring[0].g_entry[1].u_gate_ring,pclk2,22,2826,2.44,2.44
u_port2.u_credit_cross.g_ring[0].g_entry[2].u_gate_ring,pclk2,22,2826,2.41,2.41
u_port2.u_credit_cross.g_ring[0].g_entry[3].u_gate_ring,pclk2,22,2826,2.41,2.41
u_port2.u_credit_cross.g_ring[1].g_entry[0].u_gate_ring,pclk2,22,2826,2.23,2.23
u_port2.u_credit_cross.g_ring[1].g_entry[1].u_gate_ring,pclk2,22,2826,2.26,2.26
u_port2.u_credit_cross.g_ring[1].g_entry[2].u_gate_ring,pclk2,22,2826,2.23,2.23
u_port2.u_credit_cross.g_ring[1].g_entry[3].u_gate_ring,pclk2,22,2826,2.23,2.23
u_port2.u_credit_cross.g_ring[2].g_entry[0].u_gate_ring,pclk2,22,2826,2.23,2.23
u_port2.u_credit_cross.g_ring[2].g_entry[1].u_gate_ring,pclk2,22,2826,2.26,2.26
u_port2.u_credit_cross.g_ring[2].g_entry[2].u_gate_ring,pclk2,22,2826,2.23,2.23
u_port2.u_credit_cross.g_ring[2].g_entry[3].u_gate_ring,pclk2,22,2826,2.23,2.23
u_port2.u_fc_sched.g_sent[0].u_gate_sent_credits,pclk2,20,2826,8.63,8.63
u_port2.u_fc_sched.g_sent[1].u_gate_sent_credits,pclk2,20,2826,7.11,7.11
u_port2.u_fc_sched.g_sent[2].u_gate_sent_credits,pclk2,20,2826,7.08,7.08
u_port2.u_ingress_read.g_head[0].g_word[0].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port2.u_ingress_read.g_head[0].g_word[1].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port2.u_ingress_read.g_head[0].g_word[2].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port2.u_ingress_read.g_head[0].g_word[3].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port2.u_ingress_read.g_head[1].g_word[0].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port2.u_ingress_read.g_head[1].g_word[1].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port2.u_ingress_read.g_head[1].g_word[2].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port2.u_ingress_read.g_head[1].g_word[3].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port2.u_ingress_read.g_head[2].g_word[0].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port2.u_ingress_read.g_head[2].g_word[1].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port2.u_ingress_read.g_head[2].g_word[2].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port2.u_ingress_read.g_head[2].g_word[3].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port2.u_ingress_read.g_pointers[0].u_gate_read_pointers,core_clk,29,2827,7.89,7.89
u_port2.u_ingress_read.g_pointers[1].u_gate_read_pointers,core_clk,23,2827,7.18,7.18
u_port2.u_ingress_read.g_pointers[2].u_gate_read_pointers,core_clk,23,2827,7.18,7.18
u_port2.u_ingress_read.u_gate_stream,core_clk,43,2827,0.71,0.71
u_port2.u_ingress_write.g_committed[0].u_gate_committed,pclk2,30,2826,2.94,2.94
u_port2.u_ingress_write.g_committed[1].u_gate_committed,pclk2,35,2826,2.23,2.23
u_port2.u_ingress_write.g_committed[2].u_gate_committed,pclk2,35,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[0].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[10].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[11].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[12].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[13].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[14].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[15].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[16].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[17].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[18].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[1].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[2].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[3].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[4].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[5].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[6].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[7].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[8].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_completion[9].u_gate_stamp_completion,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[0].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[10].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[11].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[1].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[2].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[3].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[4].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[5].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[6].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[7].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[8].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.g_stamp_non_posted[9].u_gate_stamp_non_posted,pclk2,6,2826,2.23,2.23
u_port2.u_ingress_write.u_gate_tlp_fields,pclk2,26,2826,0.71,0.71
u_port2.u_ingress_write.u_gate_tlp_placement,pclk2,36,2826,0.71,0.71
u_port2.u_tlp_check.u_gate_receive_seq,pclk2,24,2826,7.78,7.78
u_port2.u_tlp_check.u_gate_seq_number,pclk2,12,2826,0.71,0.71
u_port2.u_tx_path.u_egress_writer.u_gate_commit_gray,core_clk,11,2827,7.89,7.89
u_port2.u_tx_path.u_replay_engine.g_table[0].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[10].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[11].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[12].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[13].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[14].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[15].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[16].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[17].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[18].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[19].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[1].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[20].u_gate_table_end,pclk2,11,2826,0.0,0.0
u_port2.u_tx_path.u_replay_engine.g_table[21].u_gate_table_end,pclk2,11,2826,0.0,0.0
u_port2.u_tx_path.u_replay_engine.g_table[22].u_gate_table_end,pclk2,11,2826,0.0,0.0
u_port2.u_tx_path.u_replay_engine.g_table[23].u_gate_table_end,pclk2,11,2826,0.0,0.0
u_port2.u_tx_path.u_replay_engine.g_table[2].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[3].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[4].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[5].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[6].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[7].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[8].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.g_table[9].u_gate_table_end,pclk2,11,2826,0.04,0.04
u_port2.u_tx_path.u_replay_engine.u_gate_fill_pointers,pclk2,28,2826,7.78,7.78
u_port2.u_tx_path.u_replay_engine.u_gate_release_pointers,pclk2,28,2826,7.64,7.64
u_port2.u_tx_path.u_tx_framer.u_gate_dllp_bytes,pclk2,32,2826,2.55,2.55
u_port2.u_tx_path.u_tx_framer.u_gate_issue_info,pclk2,24,2826,5.8,5.8
u_port2.u_tx_path.u_tx_framer.u_gate_packet,pclk2,36,2826,0.71,0.71
u_port2.u_tx_path.u_tx_framer.u_gate_tlp_length,pclk2,7,2826,0.71,0.71
u_port3.u_credit_cross.g_capture[0].u_gate_captured,core_clk,24,2827,7.92,7.92
u_port3.u_credit_cross.g_capture[1].u_gate_captured,core_clk,24,2827,7.22,7.22
u_port3.u_credit_cross.g_capture[2].u_gate_captured,core_clk,24,2827,7.22,7.22
u_port3.u_credit_cross.g_ring[0].g_entry[0].u_gate_ring,pclk3,22,2827,2.41,2.41
u_port3.u_credit_cross.g_ring[0].g_entry[1].u_gate_ring,pclk3,22,2827,2.44,2.44
u_port3.u_credit_cross.g_ring[0].g_entry[2].u_gate_ring,pclk3,22,2827,2.41,2.41
u_port3.u_credit_cross.g_ring[0].g_entry[3].u_gate_ring,pclk3,22,2827,2.41,2.41
u_port3.u_credit_cross.g_ring[1].g_entry[0].u_gate_ring,pclk3,22,2827,2.23,2.23
u_port3.u_credit_cross.g_ring[1].g_entry[1].u_gate_ring,pclk3,22,2827,2.26,2.26
u_port3.u_credit_cross.g_ring[1].g_entry[2].u_gate_ring,pclk3,22,2827,2.23,2.23
u_port3.u_credit_cross.g_ring[1].g_entry[3].u_gate_ring,pclk3,22,2827,2.23,2.23
u_port3.u_credit_cross.g_ring[2].g_entry[0].u_gate_ring,pclk3,22,2827,2.23,2.23
u_port3.u_credit_cross.g_ring[2].g_entry[1].u_gate_ring,pclk3,22,2827,2.26,2.26
u_port3.u_credit_cross.g_ring[2].g_entry[2].u_gate_ring,pclk3,22,2827,2.23,2.23
u_port3.u_credit_cross.g_ring[2].g_entry[3].u_gate_ring,pclk3,22,2827,2.23,2.23
u_port3.u_fc_sched.g_sent[0].u_gate_sent_credits,pclk3,20,2827,8.67,8.67
u_port3.u_fc_sched.g_sent[1].u_gate_sent_credits,pclk3,20,2827,7.15,7.15
u_port3.u_fc_sched.g_sent[2].u_gate_sent_credits,pclk3,20,2827,7.11,7.11
u_port3.u_ingress_read.g_head[0].g_word[0].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port3.u_ingress_read.g_head[0].g_word[1].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port3.u_ingress_read.g_head[0].g_word[2].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port3.u_ingress_read.g_head[0].g_word[3].u_gate_head_words,core_clk,32,2827,0.71,0.71
u_port3.u_ingress_read.g_head[1].g_word[0].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port3.u_ingress_read.g_head[1].g_word[1].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port3.u_ingress_read.g_head[1].g_word[2].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port3.u_ingress_read.g_head[1].g_word[3].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port3.u_ingress_read.g_head[2].g_word[0].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port3.u_ingress_read.g_head[2].g_word[1].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port3.u_ingress_read.g_head[2].g_word[2].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port3.u_ingress_read.g_head[2].g_word[3].u_gate_head_words,core_clk,32,2827,0.0,0.0
u_port3.u_ingress_read.g_pointers[0].u_gate_read_pointers,core_clk,29,2827,7.89,7.89
u_port3.u_ingress_read.g_pointers[1].u_gate_read_pointers,core_clk,23,2827,7.18,7.18
u_port3.u_ingress_read.g_pointers[2].u_gate_read_pointers,core_clk,23,2827,7.18,7.18
u_port3.u_ingress_read.u_gate_stream,core_clk,43,2827,0.71,0.71
u_port3.u_ingress_write.g_committed[0].u_gate_committed,pclk3,30,2827,2.94,2.94
u_port3.u_ingress_write.g_committed[1].u_gate_committed,pclk3,35,2827,2.23,2.23
u_port3.u_ingress_write.g_committed[2].u_gate_committed,pclk3,35,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[0].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[10].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[11].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[12].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[13].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[14].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[15].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[16].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[17].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[18].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[1].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[2].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[3].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[4].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[5].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[6].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[7].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[8].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_completion[9].u_gate_stamp_completion,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[0].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[10].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[11].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[1].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[2].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[3].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[4].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[5].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[6].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[7].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[8].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.g_stamp_non_posted[9].u_gate_stamp_non_posted,pclk3,6,2827,2.23,2.23
u_port3.u_ingress_write.u_gate_tlp_fields,pclk3,26,2827,0.71,0.71
u_port3.u_ingress_write.u_gate_tlp_placement,pclk3,36,2827,0.71,0.71
u_port3.u_tlp_check.u_gate_receive_seq,pclk3,24,2827,7.82,7.82
u_port3.u_tlp_check.u_gate_seq_number,pclk3,12,2827,0.71,0.71
u_port3.u_tx_path.u_egress_writer.u_gate_commit_gray,core_clk,11,2827,7.89,7.89
u_port3.u_tx_path.u_replay_engine.g_table[0].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[10].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[11].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[12].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[13].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[14].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[15].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[16].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[17].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[18].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[19].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[1].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[20].u_gate_table_end,pclk3,11,2827,0.0,0.0
u_port3.u_tx_path.u_replay_engine.g_table[21].u_gate_table_end,pclk3,11,2827,0.0,0.0
u_port3.u_tx_path.u_replay_engine.g_table[22].u_gate_table_end,pclk3,11,2827,0.0,0.0
u_port3.u_tx_path.u_replay_engine.g_table[23].u_gate_table_end,pclk3,11,2827,0.0,0.0
u_port3.u_tx_path.u_replay_engine.g_table[2].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[3].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[4].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[5].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[6].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[7].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[8].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.g_table[9].u_gate_table_end,pclk3,11,2827,0.04,0.04
u_port3.u_tx_path.u_replay_engine.u_gate_fill_pointers,pclk3,28,2827,7.82,7.82
u_port3.u_tx_path.u_replay_engine.u_gate_release_pointers,pclk3,28,2827,7.68,7.68
u_port3.u_tx_path.u_tx_framer.u_gate_dllp_bytes,pclk3,32,2827,2.55,2.55
u_port3.u_tx_path.u_tx_framer.u_gate_issue_info,pclk3,24,2827,5.8,5.8
u_port3.u_tx_path.u_tx_framer.u_gate_packet,pclk3,36,2827,0.71,0.71
u_port3.u_tx_path.u_tx_framer.u_gate_tlp_length,pclk3,7,2827,0.71,0.71
u_route0.g_routed[0].u_gate_routed_head,core_clk,25,2827,0.64,0.64
u_route0.g_routed[1].u_gate_routed_head,core_clk,25,2827,4.85,4.85
u_route0.g_routed[2].u_gate_routed_head,core_clk,25,2827,1.84,1.84
u_route0.g_window[0].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route0.g_window[1].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route0.g_window[1].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route0.g_window[1].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route0.g_window[1].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route0.g_window[1].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route0.g_window[2].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route0.g_window[2].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route0.g_window[2].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route0.g_window[2].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route0.g_window[2].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route0.g_window[3].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route0.g_window[3].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route0.g_window[3].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route0.g_window[3].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route0.g_window[3].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route1.g_routed[0].u_gate_routed_head,core_clk,24,2827,2.44,2.44
u_route1.g_routed[1].u_gate_routed_head,core_clk,24,2827,0.0,0.0
u_route1.g_routed[2].u_gate_routed_head,core_clk,24,2827,0.0,0.0
u_route1.g_window[0].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route1.g_window[1].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route1.g_window[1].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route1.g_window[1].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route1.g_window[1].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route1.g_window[1].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route1.g_window[2].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route1.g_window[2].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route1.g_window[2].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route1.g_window[2].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route1.g_window[2].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route1.g_window[3].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route1.g_window[3].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route1.g_window[3].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route1.g_window[3].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route1.g_window[3].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route2.g_routed[0].u_gate_routed_head,core_clk,24,2827,2.58,2.58
u_route2.g_routed[1].u_gate_routed_head,core_clk,24,2827,0.0,0.0
u_route2.g_routed[2].u_gate_routed_head,core_clk,24,2827,0.0,0.0
u_route2.g_window[0].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route2.g_window[1].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route2.g_window[1].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route2.g_window[1].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route2.g_window[1].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route2.g_window[1].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route2.g_window[2].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route2.g_window[2].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route2.g_window[2].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route2.g_window[2].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route2.g_window[2].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route2.g_window[3].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route2.g_window[3].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route2.g_window[3].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route2.g_window[3].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route2.g_window[3].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route3.g_routed[0].u_gate_routed_head,core_clk,24,2827,2.58,2.58
u_route3.g_routed[1].u_gate_routed_head,core_clk,24,2827,0.0,0.0
u_route3.g_routed[2].u_gate_routed_head,core_clk,24,2827,0.0,0.0
u_route3.g_window[0].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route3.g_window[1].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route3.g_window[1].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route3.g_window[1].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route3.g_window[1].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route3.g_window[1].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route3.g_window[2].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route3.g_window[2].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route3.g_window[2].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route3.g_window[2].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route3.g_window[2].u_gate_bus_range,core_clk,16,2827,5.87,5.87
u_route3.g_window[3].g_address.u_gate_memory_window,core_clk,24,2827,5.87,5.87
u_route3.g_window[3].g_address.u_gate_prefetch_base_upper,core_clk,32,2827,5.87,5.87
u_route3.g_window[3].g_address.u_gate_prefetch_limit_upper,core_clk,32,2827,5.87,5.87
u_route3.g_window[3].g_address.u_gate_prefetch_window,core_clk,24,2827,5.87,5.87
u_route3.g_window[3].u_gate_bus_range,core_clk,16,2827,5.87,5.87
