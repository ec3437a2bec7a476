bank,bits,enabled_bits,clock,gates,enable,enable_duty_u_port0,enable_duty_u_port1,enable_duty_u_port2,enable_duty_u_port3,enable_duty_mean,clocked_duty_u_port0,clocked_duty_u_port1,clocked_duty_u_port2,clocked_duty_u_port3,clocked_duty_mean,change_duty_u_port0,change_duty_u_port1,change_duty_u_port2,change_duty_u_port3,change_duty_mean
u_ingress_read.head_words,384,0,core_clk,u_ingress_read.g_head[0].g_word[0].u_gate_head_words u_ingress_read.g_head[0].g_word[1].u_gate_head_words u_ingress_read.g_head[0].g_word[2].u_gate_head_words u_ingress_read.g_head[0].g_word[3].u_gate_head_words u_ingress_read.g_head[1].g_word[0].u_gate_head_words u_ingress_read.g_head[1].g_word[1].u_gate_head_words u_ingress_read.g_head[1].g_word[2].u_gate_head_words u_ingress_read.g_head[1].g_word[3].u_gate_head_words u_ingress_read.g_head[2].g_word[0].u_gate_head_words u_ingress_read.g_head[2].g_word[1].u_gate_head_words u_ingress_read.g_head[2].g_word[2].u_gate_head_words u_ingress_read.g_head[2].g_word[3].u_gate_head_words,no,100.0,100.0,100.0,100.0,100.0,5.67,2.84,2.84,2.84,3.55,2.48,1.45,1.45,1.45,1.71
u_credit_cross.ring,264,0,pclk,u_credit_cross.g_ring[0].g_entry[0].u_gate_ring u_credit_cross.g_ring[0].g_entry[1].u_gate_ring u_credit_cross.g_ring[0].g_entry[2].u_gate_ring u_credit_cross.g_ring[0].g_entry[3].u_gate_ring u_credit_cross.g_ring[1].g_entry[0].u_gate_ring u_credit_cross.g_ring[1].g_entry[1].u_gate_ring u_credit_cross.g_ring[1].g_entry[2].u_gate_ring u_credit_cross.g_ring[1].g_entry[3].u_gate_ring u_credit_cross.g_ring[2].g_entry[0].u_gate_ring u_credit_cross.g_ring[2].g_entry[1].u_gate_ring u_credit_cross.g_ring[2].g_entry[2].u_gate_ring u_credit_cross.g_ring[2].g_entry[3].u_gate_ring,no,100.0,100.0,100.0,100.0,100.0,1.7,3.05,3.05,3.05,2.71,1.52,0.81,0.81,0.81,0.99
u_tx_path.u_replay_engine.table_end,264,0,pclk,u_tx_path.u_replay_engine.g_table[23].u_gate_table_end u_tx_path.u_replay_engine.g_table[22].u_gate_table_end u_tx_path.u_replay_engine.g_table[21].u_gate_table_end u_tx_path.u_replay_engine.g_table[20].u_gate_table_end u_tx_path.u_replay_engine.g_table[19].u_gate_table_end u_tx_path.u_replay_engine.g_table[18].u_gate_table_end u_tx_path.u_replay_engine.g_table[17].u_gate_table_end u_tx_path.u_replay_engine.g_table[16].u_gate_table_end u_tx_path.u_replay_engine.g_table[15].u_gate_table_end u_tx_path.u_replay_engine.g_table[14].u_gate_table_end u_tx_path.u_replay_engine.g_table[13].u_gate_table_end u_tx_path.u_replay_engine.g_table[12].u_gate_table_end u_tx_path.u_replay_engine.g_table[11].u_gate_table_end u_tx_path.u_replay_engine.g_table[10].u_gate_table_end u_tx_path.u_replay_engine.g_table[9].u_gate_table_end u_tx_path.u_replay_engine.g_table[8].u_gate_table_end u_tx_path.u_replay_engine.g_table[7].u_gate_table_end u_tx_path.u_replay_engine.g_table[6].u_gate_table_end u_tx_path.u_replay_engine.g_table[5].u_gate_table_end u_tx_path.u_replay_engine.g_table[4].u_gate_table_end u_tx_path.u_replay_engine.g_table[3].u_gate_table_end u_tx_path.u_replay_engine.g_table[2].u_gate_table_end u_tx_path.u_replay_engine.g_table[1].u_gate_table_end u_tx_path.u_replay_engine.g_table[0].u_gate_table_end,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,1.42,0.71,0.71,0.71,0.89
u_ingress_write.stamp_completion,114,0,pclk,u_ingress_write.g_stamp_completion[0].u_gate_stamp_completion u_ingress_write.g_stamp_completion[1].u_gate_stamp_completion u_ingress_write.g_stamp_completion[2].u_gate_stamp_completion u_ingress_write.g_stamp_completion[3].u_gate_stamp_completion u_ingress_write.g_stamp_completion[4].u_gate_stamp_completion u_ingress_write.g_stamp_completion[5].u_gate_stamp_completion u_ingress_write.g_stamp_completion[6].u_gate_stamp_completion u_ingress_write.g_stamp_completion[7].u_gate_stamp_completion u_ingress_write.g_stamp_completion[8].u_gate_stamp_completion u_ingress_write.g_stamp_completion[9].u_gate_stamp_completion u_ingress_write.g_stamp_completion[10].u_gate_stamp_completion u_ingress_write.g_stamp_completion[11].u_gate_stamp_completion u_ingress_write.g_stamp_completion[12].u_gate_stamp_completion u_ingress_write.g_stamp_completion[13].u_gate_stamp_completion u_ingress_write.g_stamp_completion[14].u_gate_stamp_completion u_ingress_write.g_stamp_completion[15].u_gate_stamp_completion u_ingress_write.g_stamp_completion[16].u_gate_stamp_completion u_ingress_write.g_stamp_completion[17].u_gate_stamp_completion u_ingress_write.g_stamp_completion[18].u_gate_stamp_completion,no,100.0,100.0,100.0,100.0,100.0,0.71,2.23,2.23,2.23,1.85,0.5,0.0,0.0,0.0,0.12
u_ingress_write.stamp_non_posted,72,0,pclk,u_ingress_write.g_stamp_non_posted[0].u_gate_stamp_non_posted u_ingress_write.g_stamp_non_posted[1].u_gate_stamp_non_posted u_ingress_write.g_stamp_non_posted[2].u_gate_stamp_non_posted u_ingress_write.g_stamp_non_posted[3].u_gate_stamp_non_posted u_ingress_write.g_stamp_non_posted[4].u_gate_stamp_non_posted u_ingress_write.g_stamp_non_posted[5].u_gate_stamp_non_posted u_ingress_write.g_stamp_non_posted[6].u_gate_stamp_non_posted u_ingress_write.g_stamp_non_posted[7].u_gate_stamp_non_posted u_ingress_write.g_stamp_non_posted[8].u_gate_stamp_non_posted u_ingress_write.g_stamp_non_posted[9].u_gate_stamp_non_posted u_ingress_write.g_stamp_non_posted[10].u_gate_stamp_non_posted u_ingress_write.g_stamp_non_posted[11].u_gate_stamp_non_posted,no,100.0,100.0,100.0,100.0,100.0,0.89,2.23,2.23,2.23,1.9,0.0,0.0,0.0,0.0,0.0
u_credit_cross.captured,66,0,core_clk,u_credit_cross.g_capture[0].u_gate_captured u_credit_cross.g_capture[1].u_gate_captured u_credit_cross.g_capture[2].u_gate_captured,no,100.0,100.0,100.0,100.0,100.0,6.42,7.77,7.77,7.77,7.43,1.52,0.82,0.82,0.82,0.99
u_fc_sched.allocated_data,36,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,12.04,11.34,11.34,11.34,11.52
u_fc_sched.sent_data,36,0,pclk,u_fc_sched.g_sent[0].u_gate_sent_credits u_fc_sched.g_sent[1].u_gate_sent_credits u_fc_sched.g_sent[2].u_gate_sent_credits,no,100.0,100.0,100.0,100.0,100.0,8.04,8.57,8.57,8.57,8.44,2.05,1.13,1.13,1.13,1.36
eg_data_q,32,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,51.06,48.23,48.23,48.23,48.94
rx_data_q,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,65.21,52.99,52.96,52.96,56.03
u_align.dllp_bytes,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,64.79,52.89,52.89,52.82,55.85
u_align.history_newer,32,32,pclk,,yes,98.94,93.09,93.09,93.09,94.55,100.0,100.0,100.0,100.0,100.0,65.21,52.99,52.96,52.96,56.03
u_align.history_older,32,32,pclk,,yes,98.94,93.09,93.09,93.09,94.55,100.0,100.0,100.0,100.0,100.0,65.21,52.99,52.96,52.96,56.03
u_align.tlp_dw,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,65.75,53.17,53.13,53.1,56.29
u_fc_sched.fc_req_dllp,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,11.34,12.47,12.47,12.5,12.2
u_ingress_read.header_capture,32,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,5.67,2.84,2.84,2.84,3.55
u_ingress_read.ig_data,32,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,50.35,47.94,48.09,48.09,48.62
u_ingress_read.payload_capture,32,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,45.99,45.39,45.39,45.39,45.54
u_ingress_write.arrive_data,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,65.75,53.17,53.13,53.1,56.29
u_ingress_write.delay_data,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,65.75,53.17,53.13,53.1,56.29
u_ingress_write.header_write_data,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,65.75,53.17,53.13,53.1,56.29
u_ingress_write.payload_write_data,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,65.75,53.17,53.13,53.1,56.29
u_ingress_write.place_data,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,65.75,53.17,53.13,53.1,56.29
u_tlp_check.crc_before_last,32,32,pclk,,yes,51.72,48.18,48.18,48.18,49.07,100.0,100.0,100.0,100.0,100.0,51.72,48.18,48.18,48.18,49.07
u_tlp_check.crc_state,32,32,pclk,,yes,51.72,48.18,48.18,48.18,49.07,100.0,100.0,100.0,100.0,100.0,51.72,48.18,48.18,48.18,49.07
u_tlp_check.judge_crc,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,51.72,48.18,48.18,48.18,49.07
u_tlp_check.judge_lcrc,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,51.72,48.18,48.18,48.18,49.07
u_tlp_check.last_dw,32,32,pclk,,yes,51.72,48.18,48.18,48.18,49.07,100.0,100.0,100.0,100.0,100.0,51.72,48.18,48.18,48.18,49.07
u_tx_path.u_egress_writer.write_data,32,32,core_clk,,yes,95.11,93.05,93.05,93.05,93.56,100.0,100.0,100.0,100.0,100.0,51.06,48.23,48.23,48.23,48.94
u_tx_path.u_tx_framer.crc,32,32,pclk,,yes,49.59,47.47,47.47,47.47,48.0,100.0,100.0,100.0,100.0,100.0,49.59,47.47,47.47,47.47,48.0
u_tx_path.u_tx_framer.dllp_bytes,32,0,pclk,u_tx_path.u_tx_framer.u_gate_dllp_bytes,no,100.0,100.0,100.0,100.0,100.0,4.61,2.55,2.55,2.55,3.07,3.65,2.16,2.16,2.16,2.53
u_tx_path.u_tx_framer.read_capture,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,50.3,47.47,47.47,47.47,48.18
u_tx_path.u_tx_framer.read_hold,32,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,50.3,47.47,47.47,47.47,48.18
u_tx_path.u_tx_framer.tx_data,32,32,pclk,,yes,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,63.09,54.2,54.2,54.2,56.42
u_ingress_read.read_payload_addr,27,0,core_clk,u_ingress_read.g_pointers[0].u_gate_read_pointers u_ingress_read.g_pointers[1].u_gate_read_pointers u_ingress_read.g_pointers[2].u_gate_read_pointers,no,100.0,100.0,100.0,100.0,100.0,6.31,7.66,7.66,7.66,7.32,1.42,0.71,0.71,0.71,0.89
u_ingress_write.payload_start,27,0,pclk,u_ingress_write.g_committed[0].u_gate_committed u_ingress_write.g_committed[1].u_gate_committed u_ingress_write.g_committed[2].u_gate_committed,no,100.0,100.0,100.0,100.0,100.0,1.59,2.94,2.94,2.94,2.6,1.42,0.71,0.71,0.71,0.89
u_fc_sched.allocated_header,24,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_fc_sched.sent_header,24,0,pclk,u_fc_sched.g_sent[0].u_gate_sent_credits u_fc_sched.g_sent[1].u_gate_sent_credits u_fc_sched.g_sent[2].u_gate_sent_credits,no,100.0,100.0,100.0,100.0,100.0,8.04,8.57,8.57,8.57,8.44,1.28,0.71,0.71,0.71,0.85
u_ingress_read.read_slot_addr,24,0,core_clk,u_ingress_read.g_pointers[0].u_gate_read_pointers u_ingress_read.g_pointers[1].u_gate_read_pointers u_ingress_read.g_pointers[2].u_gate_read_pointers,no,100.0,100.0,100.0,100.0,100.0,6.31,7.66,7.66,7.66,7.32,1.42,0.71,0.71,0.71,0.89
u_ingress_write.slot_addr,24,0,pclk,u_ingress_write.g_committed[0].u_gate_committed u_ingress_write.g_committed[1].u_gate_committed u_ingress_write.g_committed[2].u_gate_committed,no,100.0,100.0,100.0,100.0,100.0,1.59,2.94,2.94,2.94,2.6,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_tx_framer.issue_info,24,0,pclk,u_tx_path.u_tx_framer.u_gate_issue_info,no,100.0,100.0,100.0,100.0,100.0,10.63,5.81,5.81,5.81,7.01,10.63,5.77,5.77,5.77,6.98
u_tx_path.u_tx_framer.memory_info,24,24,pclk,,yes,95.08,93.02,93.02,93.02,93.53,100.0,100.0,100.0,100.0,100.0,10.63,5.77,5.77,5.77,6.98
u_tx_path.u_tx_framer.previous_word,24,24,pclk,,yes,49.59,47.47,47.47,47.47,48.0,100.0,100.0,100.0,100.0,100.0,49.56,47.47,47.47,47.47,47.99
u_tx_path.u_tx_framer.word_info,24,24,pclk,,yes,95.08,93.02,93.02,93.02,93.53,100.0,100.0,100.0,100.0,100.0,10.63,5.77,5.77,5.77,6.98
u_fc_sched.block_freed_seen,21,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,12.04,11.34,11.34,11.34,11.52
u_ingress_read.block_freed,21,21,core_clk,,yes,16.95,18.3,18.3,18.3,17.96,100.0,100.0,100.0,100.0,100.0,12.06,11.35,11.35,11.35,11.53
u_ingress_read.block_freed_gray,21,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,12.06,11.35,11.35,11.35,11.53
u_ingress_read.block_pending,21,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,24.11,22.7,22.7,22.7,23.05
u_ingress_write.block_count,21,0,pclk,u_ingress_write.g_committed[0].u_gate_committed u_ingress_write.g_committed[1].u_gate_committed u_ingress_write.g_committed[2].u_gate_committed,no,100.0,100.0,100.0,100.0,100.0,1.59,2.94,2.94,2.94,2.6,1.42,0.71,0.71,0.71,0.89
u_ingress_write.block_freed,21,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,12.04,11.34,11.34,11.34,11.52
u_ingress_write.free_blocks,21,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,13.14,11.9,11.9,11.9,12.21
u_ingress_write.u_block_freed_sync.q,21,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,12.04,11.34,11.34,11.34,11.52
u_ingress_write.u_block_freed_sync.stage1,21,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,12.04,11.34,11.34,11.34,11.52
u_fc_sched.header_freed_seen,18,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_ingress_read.committed_seen,18,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_ingress_read.header_freed,18,18,core_clk,,yes,6.31,7.66,7.66,7.66,7.32,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_ingress_read.header_freed_gray,18,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_ingress_read.read_count,18,0,core_clk,u_ingress_read.g_pointers[0].u_gate_read_pointers u_ingress_read.g_pointers[1].u_gate_read_pointers u_ingress_read.g_pointers[2].u_gate_read_pointers,no,100.0,100.0,100.0,100.0,100.0,6.31,7.66,7.66,7.66,7.32,1.42,0.71,0.71,0.71,0.89
u_ingress_read.u_committed_sync.q,18,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_ingress_read.u_committed_sync.stage1,18,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_ingress_write.committed_count,18,0,pclk,u_ingress_write.g_committed[0].u_gate_committed u_ingress_write.g_committed[1].u_gate_committed u_ingress_write.g_committed[2].u_gate_committed,no,100.0,100.0,100.0,100.0,100.0,1.59,2.94,2.94,2.94,2.6,1.42,0.71,0.71,0.71,0.89
u_ingress_write.committed_gray,18,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_ingress_write.header_freed,18,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_ingress_write.u_header_freed_sync.q,18,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_ingress_write.u_header_freed_sync.stage1,18,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_align.dllp_crc,16,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,18.85,7.93,52.57,7.86,21.8
u_fc_sched.spacing,15,15,pclk,,yes,54.48,35.35,35.35,35.35,40.13,100.0,100.0,100.0,100.0,100.0,49.56,28.37,28.37,28.37,33.67
u_ingress_read.header_pending,15,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_align.tlp_seq,12,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,63.34,52.53,52.53,52.32,55.18
u_dllp_check.acknak_seq,12,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,63.12,52.5,7.97,52.43,44.01
u_fc_sched.refresh_timer,12,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,95.08,93.02,92.99,92.99,93.52
u_ingress_read.stamp_captured,12,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.99,0.0,0.0,0.0,0.25
u_tlp_check.ack_seq,12,0,pclk,u_tlp_check.u_gate_receive_seq,no,100.0,100.0,100.0,100.0,100.0,6.34,7.69,7.69,7.69,7.35,1.42,0.71,0.71,0.71,0.89
u_tlp_check.next_rcv_seq,12,0,pclk,u_tlp_check.u_gate_receive_seq,no,100.0,100.0,100.0,100.0,100.0,6.34,7.69,7.69,7.69,7.35,1.42,0.71,0.71,0.71,0.89
u_tlp_check.seq_number,12,0,pclk,u_tlp_check.u_gate_seq_number,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,1.38,0.67,0.67,0.67,0.85
u_tx_path.u_replay_engine.ackd_seq,12,0,pclk,u_tx_path.u_replay_engine.u_gate_release_pointers,no,100.0,100.0,100.0,100.0,100.0,5.88,7.55,7.55,7.55,7.13,0.96,0.57,0.57,0.57,0.67
u_tx_path.u_replay_engine.check_seq,12,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,63.12,52.5,7.97,52.43,44.01
u_tx_path.u_replay_engine.cursor_seq,12,12,pclk,,yes,5.88,7.55,7.55,7.55,7.13,100.0,100.0,100.0,100.0,100.0,0.96,0.57,0.57,0.57,0.67
u_tx_path.u_replay_engine.next_seq,12,0,pclk,u_tx_path.u_replay_engine.u_gate_fill_pointers,no,100.0,100.0,100.0,100.0,100.0,6.34,7.69,7.69,7.69,7.35,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_replay_engine.purge_seq,12,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,63.12,52.5,7.97,52.43,44.01
u_tx_path.u_tx_framer.packet_next_seq,12,0,pclk,u_tx_path.u_tx_framer.u_gate_packet,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_tx_framer.packet_seq,12,0,pclk,u_tx_path.u_tx_framer.u_gate_packet,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,1.38,0.67,0.67,0.67,0.85
eg_space_limit,11,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,49.68,47.55,47.55,47.55,48.08
u_tx_path.u_egress_writer.commit_gray,11,0,core_clk,u_tx_path.u_egress_writer.u_gate_commit_gray,no,100.0,100.0,100.0,100.0,100.0,6.31,7.66,7.66,7.66,7.32,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_egress_writer.eg_space_limit,11,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,49.65,47.52,47.52,47.52,48.05
u_tx_path.u_egress_writer.u_release_word_sync.q,11,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,49.65,47.52,47.52,47.52,48.05
u_tx_path.u_egress_writer.u_release_word_sync.stage1,11,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,49.65,47.52,47.52,47.52,48.05
u_tx_path.u_egress_writer.write_count,11,11,core_clk,,yes,54.54,54.47,54.47,54.47,54.49,100.0,100.0,100.0,100.0,100.0,49.65,47.52,47.52,47.52,48.05
u_tx_path.u_replay_engine.commit_count,11,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_replay_engine.cursor_count,11,11,pclk,,yes,5.88,7.55,7.55,7.55,7.13,100.0,100.0,100.0,100.0,100.0,0.96,0.57,0.57,0.57,0.67
u_tx_path.u_replay_engine.free_count,11,0,pclk,u_tx_path.u_replay_engine.u_gate_release_pointers,no,100.0,100.0,100.0,100.0,100.0,5.88,7.55,7.55,7.55,7.13,0.96,0.57,0.57,0.57,0.67
u_tx_path.u_replay_engine.release_word_gray,11,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,49.59,47.47,47.47,47.47,48.0
u_tx_path.u_replay_engine.release_word_target,11,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.96,0.57,0.57,0.57,0.67
u_tx_path.u_replay_engine.release_words,11,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,49.59,47.47,47.47,47.47,48.0
u_tx_path.u_replay_engine.sent_count,11,0,pclk,u_tx_path.u_replay_engine.u_gate_fill_pointers,no,100.0,100.0,100.0,100.0,100.0,6.34,7.69,7.69,7.69,7.35,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_replay_engine.u_commit_sync.q,11,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_replay_engine.u_commit_sync.stage1,11,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_tx_framer.packet_start,11,0,pclk,u_tx_path.u_tx_framer.u_gate_packet,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,1.38,0.67,0.67,0.67,0.85
u_tx_path.u_tx_framer.read_next,11,11,pclk,,yes,52.43,48.88,48.88,48.88,49.77,100.0,100.0,100.0,100.0,100.0,52.43,48.88,48.88,48.88,49.77
u_ingress_read.examine_index,10,10,core_clk,,yes,6.13,6.95,6.95,6.95,6.75,100.0,100.0,100.0,100.0,100.0,1.24,0.0,0.0,0.0,0.31
u_ingress_read.older_count,10,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.48,0.0,0.0,0.0,0.62
u_ingress_read.stamp_index,10,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.24,0.0,0.0,0.0,0.31
u_ingress_write.slot_index,10,0,pclk,u_ingress_write.g_committed[1].u_gate_committed u_ingress_write.g_committed[2].u_gate_committed,no,100.0,100.0,100.0,100.0,100.0,1.42,2.23,2.23,2.23,2.03,1.24,0.0,0.0,0.0,0.31
u_ingress_read.payload_read_addr,9,9,core_clk,,yes,46.1,45.39,45.39,45.39,45.57,100.0,100.0,100.0,100.0,100.0,46.1,45.35,45.35,45.35,45.54
u_ingress_read.stream_payload_base,9,0,core_clk,u_ingress_read.u_gate_stream,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.43,0.0,0.0,0.0,0.11
u_ingress_read.stream_payload_last,9,0,core_clk,u_ingress_read.u_gate_stream,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.43,0.04,0.04,0.04,0.14
u_ingress_read.stream_payload_start,9,0,core_clk,u_ingress_read.u_gate_stream,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,1.42,0.67,0.67,0.67,0.86
u_ingress_write.payload_addr,9,9,pclk,,yes,47.47,46.05,46.05,46.05,46.41,100.0,100.0,100.0,100.0,100.0,47.15,45.34,45.34,45.34,45.79
u_ingress_write.payload_base,9,0,pclk,u_ingress_write.u_gate_tlp_placement,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.43,0.0,0.0,0.0,0.11
u_ingress_write.payload_last,9,0,pclk,u_ingress_write.u_gate_tlp_placement,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.43,0.04,0.04,0.04,0.14
u_ingress_write.payload_next_start,9,0,pclk,u_ingress_write.u_gate_tlp_placement,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,1.42,0.71,0.71,0.71,0.89
u_ingress_write.payload_write_addr,9,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,47.15,45.34,45.34,45.34,45.79
u_tx_path.u_egress_writer.write_addr,9,9,core_clk,,yes,95.11,93.05,93.05,93.05,93.56,100.0,100.0,100.0,100.0,100.0,49.65,47.52,47.52,47.52,48.05
u_tx_path.u_replay_engine.replay_timer,9,9,pclk,,yes,99.57,99.96,99.96,99.96,99.86,100.0,100.0,100.0,100.0,100.0,72.44,53.99,53.95,53.99,58.59
u_tx_path.u_tx_framer.read_addr,9,9,pclk,,yes,52.43,48.88,48.88,48.88,49.77,100.0,100.0,100.0,100.0,100.0,52.39,48.85,48.85,48.85,49.73
eg_entry_limit,8,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.45,0.74,0.74,0.74,0.92
u_ingress_read.header_read_addr,8,8,core_clk,,yes,95.11,93.05,93.05,93.05,93.56,100.0,100.0,100.0,100.0,100.0,7.52,3.55,3.55,3.55,4.54
u_ingress_read.stream_slot_addr,8,0,core_clk,u_ingress_read.u_gate_stream,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,1.42,0.67,0.67,0.67,0.86
u_ingress_write.header_write_addr,8,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,54.13,48.85,48.85,49.42,50.31
u_ingress_write.tlp_slot_base,8,0,pclk,u_ingress_write.u_gate_tlp_placement,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,1.42,0.67,0.67,0.67,0.86
u_reset.down_count,8,8,core_clk,,yes,4.64,4.64,4.64,4.64,4.64,100.0,100.0,100.0,100.0,100.0,4.61,4.61,4.61,4.61,4.61
u_tx_path.u_egress_writer.eg_entry_limit,8,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_egress_writer.u_release_tlp_sync.q,8,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_egress_writer.u_release_tlp_sync.stage1,8,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_replay_engine.release_tlp_count,8,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_replay_engine.release_tlp_gray,8,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89
u_tx_path.u_replay_engine.release_tlp_target,8,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.96,0.57,0.57,0.57,0.67
u_ingress_read.s1_payload_left,7,7,core_clk,,yes,47.52,46.1,46.1,46.1,46.45,100.0,100.0,100.0,100.0,100.0,47.52,46.1,46.1,46.1,46.45
u_ingress_write.dw_index,7,7,pclk,,yes,51.72,48.18,48.18,48.18,49.07,100.0,100.0,100.0,100.0,100.0,51.72,48.18,48.18,48.18,49.07
u_ingress_write.tlp_expected,7,0,pclk,u_ingress_write.u_gate_tlp_fields,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.07,0.04,0.04,0.04,0.05
u_ingress_write.tlp_payload_end,7,0,pclk,u_ingress_write.u_gate_tlp_fields,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.07,0.04,0.04,0.04,0.05
u_tx_path.u_tx_framer.issue_slot,7,7,pclk,,yes,52.43,48.88,48.88,48.88,49.77,100.0,100.0,100.0,100.0,100.0,52.39,48.85,48.85,48.85,49.73
u_tx_path.u_tx_framer.memory_slot,7,7,pclk,,yes,95.08,93.02,93.02,93.02,93.53,100.0,100.0,100.0,100.0,100.0,52.39,48.85,48.85,48.85,49.73
u_tx_path.u_tx_framer.slot_next,7,7,pclk,,yes,52.43,48.88,48.88,48.88,49.77,100.0,100.0,100.0,100.0,100.0,52.43,48.88,48.88,48.88,49.77
u_tx_path.u_tx_framer.tlp_length,7,0,pclk,u_tx_path.u_tx_framer.u_gate_tlp_length,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.07,0.04,0.04,0.04,0.05
u_credit_cross.index_seen,6,0,core_clk,u_credit_cross.g_capture[0].u_gate_captured u_credit_cross.g_capture[1].u_gate_captured u_credit_cross.g_capture[2].u_gate_captured,no,100.0,100.0,100.0,100.0,100.0,6.42,7.77,7.77,7.77,7.43,1.52,0.82,0.82,0.82,0.99
u_credit_cross.u_index_sync.q,6,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.52,0.82,0.82,0.82,0.99
u_credit_cross.u_index_sync.stage1,6,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.52,0.82,0.82,0.82,0.99
u_credit_cross.write_gray,6,6,pclk,,yes,1.7,3.05,3.05,3.05,2.71,100.0,100.0,100.0,100.0,100.0,1.52,0.81,0.81,0.81,0.99
u_credit_cross.write_index,6,6,pclk,,yes,1.7,3.05,3.05,3.05,2.71,100.0,100.0,100.0,100.0,100.0,1.52,0.81,0.81,0.81,0.99
u_ingress_read.head_state,6,6,core_clk,,yes,9.15,9.08,9.08,9.08,9.1,100.0,100.0,100.0,100.0,100.0,4.26,2.13,2.13,2.13,2.66
u_ingress_read.posted_popped,6,0,core_clk,u_ingress_read.g_pointers[0].u_gate_read_pointers,no,100.0,100.0,100.0,100.0,100.0,5.07,7.66,7.66,7.66,7.01,0.18,0.71,0.71,0.71,0.58
u_tx_path.u_replay_engine.outstanding,6,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.37,1.28,1.28,1.28,1.55
u_tx_path.u_replay_engine.purge_count,6,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,14.45,52.28,6.98,7.65,20.34
u_ack_sched.ack_timer,5,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,19.23,10.2,10.2,10.2,12.46
u_ingress_write.tlp_blocks,5,0,pclk,u_ingress_write.u_gate_tlp_fields,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.07,0.04,0.04,0.04,0.05
u_reset.drain_count,5,5,core_clk,,yes,0.0,0.0,0.0,0.0,0.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_tx_path.u_replay_engine.head,5,0,pclk,u_tx_path.u_replay_engine.u_gate_release_pointers,no,100.0,100.0,100.0,100.0,100.0,5.88,7.55,7.55,7.55,7.13,0.96,0.57,0.57,0.57,0.67
u_tx_path.u_replay_engine.purge_index,5,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,13.89,51.79,6.52,7.12,19.83
u_tx_path.u_replay_engine.tail,5,0,pclk,u_tx_path.u_replay_engine.u_gate_fill_pointers,no,100.0,100.0,100.0,100.0,100.0,6.34,7.69,7.69,7.69,7.35,1.42,0.71,0.71,0.71,0.89
rx_datak_q,4,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,14.95,5.53,5.49,5.49,7.87
u_pclk_sync.q,4,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.14,0.21,0.21,0.21,0.19
u_pclk_sync.stage1,4,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.14,0.21,0.21,0.21,0.19
u_tx_path.u_tx_framer.tx_datak,4,4,pclk,,yes,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,14.91,7.44,7.44,7.44,9.31
ig_pop_dest_q,3,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.07,0.04,0.04,0.0,0.04
u_credit_cross.recorded,3,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.11,0.11,0.11,0.11,0.11
u_fc_sched.refresh_due,3,3,pclk,,yes,8.04,8.57,8.57,8.57,8.44,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_ingress_read.ig_dest,3,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.07,0.04,0.04,0.0,0.04
u_ingress_read.ig_head_older,3,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.13,0.0,0.0,0.0,0.28
u_ingress_read.ig_head_valid,3,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.s2_dest,3,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.07,0.04,0.04,0.0,0.04
u_ingress_read.s3_dest,3,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.07,0.04,0.04,0.0,0.04
u_ingress_read.stamp_usable,3,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.stream_dest,3,0,core_clk,u_ingress_read.u_gate_stream,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.07,0.04,0.04,0.0,0.04
u_ingress_write.place_slot_word,3,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,53.06,48.18,48.18,48.88,49.58
u_ingress_write.slot_free,3,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_ingress_write.tlp_header_words,3,0,pclk,u_ingress_write.u_gate_tlp_fields,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.0,0.0,0.0,0.0,0.0
u_link_ctrl.clear_cycles,3,3,pclk,,yes,99.96,97.91,97.91,97.91,98.42,100.0,100.0,100.0,100.0,100.0,0.18,0.18,0.18,0.18,0.18
u_link_ctrl.init_seen,3,3,pclk,,yes,99.65,99.65,99.65,99.65,99.65,100.0,100.0,100.0,100.0,100.0,0.14,0.14,0.14,0.14,0.14
u_tx_path.u_tx_framer.word_kind,3,3,pclk,,yes,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,16.33,8.15,8.15,8.15,10.19
ig_pop_type_q,2,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.43,0.0,0.0,0.0,0.11
u_align.end_offset,2,2,pclk,,yes,6.13,2.41,2.41,2.41,3.34,100.0,100.0,100.0,100.0,100.0,1.17,0.28,0.35,0.28,0.52
u_align.packet_type,2,2,pclk,,yes,7.79,2.9,2.9,2.8,4.1,100.0,100.0,100.0,100.0,100.0,4.68,2.09,2.09,1.88,2.68
u_align.tlp_end_kind,2,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,12.29,4.85,4.85,4.85,6.71
u_align.words_seen,2,2,pclk,,yes,14.74,6.06,6.02,6.13,8.24,100.0,100.0,100.0,100.0,100.0,14.38,5.88,5.77,6.02,8.01
u_fc_sched.init_type,2,2,pclk,,yes,5.67,7.69,7.69,7.69,7.19,100.0,100.0,100.0,100.0,100.0,0.35,0.35,0.35,0.35,0.35
u_fc_sched.request_type,2,2,pclk,,yes,68.93,72.55,72.55,72.55,71.65,100.0,100.0,100.0,100.0,100.0,0.89,0.39,0.39,0.39,0.52
u_ingress_read.fetch_queue,2,2,core_clk,,yes,1.42,0.71,0.71,0.71,0.89,100.0,100.0,100.0,100.0,100.0,0.43,0.0,0.0,0.0,0.11
u_ingress_read.fetch_word,2,2,core_clk,,yes,7.09,3.55,3.55,3.55,4.44,100.0,100.0,100.0,100.0,100.0,5.67,2.84,2.84,2.84,3.55
u_ingress_read.s1_block_word,2,2,core_clk,,yes,48.94,46.81,46.81,46.81,47.34,100.0,100.0,100.0,100.0,100.0,46.81,45.39,45.39,45.39,45.75
u_ingress_read.s1_kind,2,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.8,1.38,1.38,1.38,1.73
u_ingress_read.s1_word,2,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,99.5,99.4,99.43,99.43,99.44
u_ingress_read.s2_kind,2,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.8,1.38,1.38,1.38,1.73
u_ingress_read.s2_queue,2,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.43,0.0,0.0,0.0,0.11
u_ingress_read.s2_word,2,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,99.47,99.36,99.4,99.4,99.41
u_ingress_read.s3_kind,2,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.8,1.38,1.38,1.38,1.73
u_ingress_read.s3_queue,2,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.43,0.0,0.0,0.0,0.11
u_ingress_read.s3_word,2,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,99.43,99.33,99.36,99.36,99.37
u_ingress_read.stream_queue,2,0,core_clk,u_ingress_read.u_gate_stream,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.43,0.0,0.0,0.0,0.11
u_ingress_read.tag_a_queue,2,2,core_clk,,yes,95.11,93.05,93.05,93.05,93.56,100.0,100.0,100.0,100.0,100.0,0.43,0.0,0.0,0.0,0.11
u_ingress_read.tag_a_word,2,2,core_clk,,yes,95.11,93.05,93.05,93.05,93.56,100.0,100.0,100.0,100.0,100.0,5.67,2.84,2.84,2.84,3.55
u_ingress_read.tag_b_queue,2,2,core_clk,,yes,95.11,93.05,93.05,93.05,93.56,100.0,100.0,100.0,100.0,100.0,0.43,0.0,0.0,0.0,0.11
u_ingress_read.tag_b_word,2,2,core_clk,,yes,95.11,93.05,93.05,93.05,93.56,100.0,100.0,100.0,100.0,100.0,5.67,2.84,2.84,2.84,3.55
u_ingress_read.tag_c_queue,2,2,core_clk,,yes,95.11,93.05,93.05,93.05,93.56,100.0,100.0,100.0,100.0,100.0,0.43,0.0,0.0,0.0,0.11
u_ingress_read.tag_c_word,2,2,core_clk,,yes,95.11,93.05,93.05,93.05,93.56,100.0,100.0,100.0,100.0,100.0,5.67,2.84,2.84,2.84,3.55
u_ingress_write.place_kind,2,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,4.29,2.16,2.16,2.16,2.69
u_ingress_write.tlp_queue,2,0,pclk,u_ingress_write.u_gate_tlp_fields,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.43,0.0,0.0,0.0,0.11
u_link_ctrl.dl_state,2,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.07,0.07,0.07,0.07,0.07
u_reset.state,2,2,core_clk,,yes,0.04,0.04,0.04,0.04,0.04,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_tlp_check.dw_count,2,2,pclk,,yes,4.25,2.13,2.13,2.13,2.66,100.0,100.0,100.0,100.0,100.0,4.25,2.13,2.13,2.13,2.66
u_tlp_check.judge_kind,2,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,12.29,4.85,4.85,4.85,6.71
u_tx_path.u_replay_engine.replay_num,2,2,pclk,,yes,5.88,7.55,7.55,7.55,7.13,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_tx_path.u_tx_framer.issue_kind,2,2,pclk,,yes,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,12.08,6.02,6.02,6.02,7.54
u_tx_path.u_tx_framer.memory_kind,2,2,pclk,,yes,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,12.08,6.02,6.02,6.02,7.54
u_tx_path.u_tx_framer.plan_state,2,2,pclk,,yes,16.97,13.5,13.5,13.5,14.37,100.0,100.0,100.0,100.0,100.0,12.04,6.52,6.52,6.52,7.9
cfg_link_disable_q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.07,0.07,0.07,0.05
cfg_retrain_seen,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
cfg_retrain_toggle,1,1,core_clk,,yes,0.0,0.0,0.0,0.0,0.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
eg_eop_q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
eg_in_tlp,1,1,core_clk,,yes,2.84,1.42,1.42,1.42,1.77,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
eg_sop_q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
eg_valid_q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
ig_pop_cfg0_q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
ig_pop_drop_q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
ig_pop_q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
rx_error_q,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
rx_valid_q,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_ack_sched.ack_pending,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.27,1.2,1.2,1.2,1.47
u_ack_sched.acknak_req,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.27,1.2,1.2,1.2,1.47
u_ack_sched.nak_pending,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_ack_sched.nak_scheduled,1,1,pclk,,yes,6.34,7.69,7.69,7.69,7.35,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_align.dllp_valid,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,9.42,3.4,3.4,3.4,4.9
u_align.dw_started,1,1,pclk,,yes,62.13,52.11,52.07,52.18,54.62,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_align.first_dw_next,1,1,pclk,,yes,6.13,2.41,2.41,2.41,3.34,100.0,100.0,100.0,100.0,100.0,0.81,0.25,0.25,0.18,0.37
u_align.packet_bad,1,1,pclk,,yes,63.8,52.6,52.57,52.57,55.38,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_align.tlp_dw_first,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.87,1.45,1.45,1.45,1.81
u_align.tlp_dw_valid,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_align.tlp_end_valid,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_credit_cross.fc_dl_up,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_credit_cross.u_dl_up_sync.q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_credit_cross.u_dl_up_sync.stage1,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_credit_cross.u_training_sync.q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.07,0.07,0.07,0.07,0.07
u_credit_cross.u_training_sync.stage1,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.07,0.07,0.07,0.07,0.07
u_dllp_check.acknak_nak,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.14,0.0,1.49,0.0,0.41
u_dllp_check.acknak_valid,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.91,1.13,1.13,1.13,1.32
u_fc_sched.fc_req,1,1,pclk,,yes,68.93,72.55,72.55,72.55,71.65,100.0,100.0,100.0,100.0,100.0,2.83,1.63,1.63,1.63,1.93
u_ingress_read.fetch_active,1,1,core_clk,,yes,7.73,8.37,8.37,8.37,8.21,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.header_read_en,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.ig_eop,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.ig_sop,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.ig_valid,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.payload_read_en,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.s1_first,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.s1_valid,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.s2_block_end,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,24.11,22.7,22.7,22.7,23.05
u_ingress_read.s2_cfg0,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_ingress_read.s2_first,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.s2_last,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.87,1.45,1.45,1.45,1.81
u_ingress_read.s2_valid,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.s3_cfg0,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_ingress_read.s3_first,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.s3_last,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.87,1.45,1.45,1.45,1.81
u_ingress_read.s3_valid,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.stream_cfg0,1,0,core_clk,u_ingress_read.u_gate_stream,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.0,0.0,0.0,0.0,0.0
u_ingress_read.stream_digest,1,0,core_clk,u_ingress_read.u_gate_stream,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.0,0.0,0.0,0.0,0.0
u_ingress_read.stream_four_dw,1,0,core_clk,u_ingress_read.u_gate_stream,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.0,0.0,0.0,0.0,0.0
u_ingress_read.tag_a_valid,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.tag_b_valid,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_read.tag_c_valid,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_ingress_write.arrive_first,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.87,1.45,1.45,1.45,1.81
u_ingress_write.arrive_valid,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_ingress_write.delay_first,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.87,1.45,1.45,1.45,1.81
u_ingress_write.delay_valid,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_ingress_write.header_write_en,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_ingress_write.payload_write_en,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_ingress_write.place_first,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_ingress_write.place_valid,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_ingress_write.tlp_digest,1,0,pclk,u_ingress_write.u_gate_tlp_fields,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.0,0.0,0.0,0.0,0.0
u_ingress_write.tlp_fits,1,0,pclk,u_ingress_write.u_gate_tlp_placement,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.04,0.04,0.04,0.04,0.04
u_ingress_write.tlp_format_bad,1,0,pclk,u_ingress_write.u_gate_tlp_fields,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.0,0.0,0.0,0.0,0.0
u_link_ctrl.core_idle_dropped,1,1,pclk,,yes,99.72,97.66,97.66,97.66,98.17,100.0,100.0,100.0,100.0,100.0,0.11,0.11,0.11,0.11,0.11
u_link_ctrl.dl_up,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_link_ctrl.link_disable,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.11,0.11,0.11,0.09
u_link_ctrl.link_down_seen,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_link_ctrl.retrain_req,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_link_ctrl.session_up,1,1,pclk,,yes,4.89,6.94,6.94,6.94,6.43,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_link_up_sync.q,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.07,0.07,0.07,0.07,0.07
u_link_up_sync.stage1,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.07,0.07,0.07,0.07,0.07
u_reset.core_idle,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.07,0.07,0.07,0.07,0.07
u_reset.half_rst_q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.11,0.11,0.11,0.11,0.11
u_reset.reset_pending,1,1,core_clk,,yes,0.14,0.14,0.14,0.14,0.14,100.0,100.0,100.0,100.0,100.0,0.07,0.07,0.07,0.07,0.07
u_reset.u_core_reset.stage1,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_reset.u_core_reset.stage2,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_reset.u_pclk_count_reset.stage1,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_reset.u_pclk_count_reset.stage2,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_reset.u_pclk_reset.stage1,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_reset.u_pclk_reset.stage2,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_reset.u_port_reset.stage1,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_reset.u_port_reset.stage2,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_reset.u_port_sync.q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_reset.u_port_sync.stage1,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_reset.u_session_sync.q,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_reset.u_session_sync.stage1,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_tlp_check.ack_event,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_tlp_check.judge_seq_earlier,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.37,1.38,1.38,1.1,1.56
u_tlp_check.judge_seq_equal,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.41,1.42,1.42,1.13,1.59
u_tlp_check.judge_short,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.87,1.45,1.45,1.45,1.81
u_tlp_check.judge_valid,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_tlp_check.nak_event,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_tlp_check.tlp_accept,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_tlp_check.tlp_done,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_tx_path.u_egress_writer.in_packet,1,1,core_clk,,yes,54.54,54.47,54.47,54.47,54.49,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_tx_path.u_egress_writer.write_en,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_tx_path.u_egress_writer.write_eop,1,0,core_clk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.84,1.42,1.42,1.42,1.77
u_tx_path.u_replay_engine.check_nak,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.14,0.0,1.49,0.0,0.41
u_tx_path.u_replay_engine.check_valid,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.91,1.13,1.13,1.13,1.32
u_tx_path.u_replay_engine.cursor_owned,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_tx_path.u_replay_engine.in_flight,1,1,pclk,,yes,7.76,8.4,8.4,8.4,8.24,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_tx_path.u_replay_engine.purge_nak,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.14,0.0,1.49,0.0,0.41
u_tx_path.u_replay_engine.purge_valid,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,1.91,1.13,1.13,1.13,1.32
u_tx_path.u_replay_engine.replay_active,1,1,pclk,,yes,4.92,6.98,6.98,6.98,6.47,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_tx_path.u_replay_engine.retrain_request,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_tx_path.u_replay_engine.retrain_wait,1,1,pclk,,yes,4.92,6.98,6.98,6.98,6.47,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_tx_path.u_replay_engine.training_seen,1,1,pclk,,yes,4.92,6.98,6.98,6.98,6.47,100.0,100.0,100.0,100.0,100.0,0.0,0.0,0.0,0.0,0.0
u_tx_path.u_tx_framer.advanced_last,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,0.04,0.04,0.04,0.04,0.04
u_tx_path.u_tx_framer.decoded_pending,1,0,pclk,,no,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_tx_path.u_tx_framer.issue_read,1,1,pclk,,yes,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,100.0,2.83,1.42,1.42,1.42,1.77
u_tx_path.u_tx_framer.packet_replay,1,0,pclk,u_tx_path.u_tx_framer.u_gate_packet,no,100.0,100.0,100.0,100.0,100.0,1.42,0.71,0.71,0.71,0.89,0.0,0.0,0.0,0.0,0.0
u_tx_path.u_tx_framer.tlp_length_known,1,1,pclk,,yes,7.76,8.4,8.4,8.4,8.24,100.0,100.0,100.0,100.0,100.0,2.8,1.38,1.38,1.38,1.73
