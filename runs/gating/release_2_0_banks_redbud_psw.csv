bank,bits,enabled_bits,clock,gates,enable,enable_duty,clocked_duty,change_duty
u_config_space.prefetch_base_upper,128,0,core_clk,u_config_space.g_header[0].u_gate_prefetch_base_upper u_config_space.g_header[1].u_gate_prefetch_base_upper u_config_space.g_header[2].u_gate_prefetch_base_upper u_config_space.g_header[3].u_gate_prefetch_base_upper,no,100.0,5.95,0.11
u_config_space.prefetch_limit_upper,128,0,core_clk,u_config_space.g_header[0].u_gate_prefetch_limit_upper u_config_space.g_header[1].u_gate_prefetch_limit_upper u_config_space.g_header[2].u_gate_prefetch_limit_upper u_config_space.g_header[3].u_gate_prefetch_limit_upper,no,100.0,5.95,0.11
u_route0.head_dw0_q,96,0,core_clk,,no,100.0,100.0,0.14
u_route0.head_dw2_q,96,0,core_clk,,no,100.0,100.0,1.42
u_route0.head_dw3_q,96,0,core_clk,,no,100.0,100.0,0.0
u_route0.prefetch_base_upper,96,0,core_clk,u_route0.g_window[1].g_address.u_gate_prefetch_base_upper u_route0.g_window[2].g_address.u_gate_prefetch_base_upper u_route0.g_window[3].g_address.u_gate_prefetch_base_upper,no,100.0,5.95,0.11
u_route0.prefetch_limit_upper,96,0,core_clk,u_route0.g_window[1].g_address.u_gate_prefetch_limit_upper u_route0.g_window[2].g_address.u_gate_prefetch_limit_upper u_route0.g_window[3].g_address.u_gate_prefetch_limit_upper,no,100.0,5.95,0.11
u_route1.head_dw0_q,96,0,core_clk,,no,100.0,100.0,0.04
u_route1.head_dw2_q,96,0,core_clk,,no,100.0,100.0,0.71
u_route1.head_dw3_q,96,0,core_clk,,no,100.0,100.0,0.0
u_route1.prefetch_base_upper,96,0,core_clk,u_route1.g_window[1].g_address.u_gate_prefetch_base_upper u_route1.g_window[2].g_address.u_gate_prefetch_base_upper u_route1.g_window[3].g_address.u_gate_prefetch_base_upper,no,100.0,5.95,0.11
u_route1.prefetch_limit_upper,96,0,core_clk,u_route1.g_window[1].g_address.u_gate_prefetch_limit_upper u_route1.g_window[2].g_address.u_gate_prefetch_limit_upper u_route1.g_window[3].g_address.u_gate_prefetch_limit_upper,no,100.0,5.95,0.11
u_route2.head_dw0_q,96,0,core_clk,,no,100.0,100.0,0.04
u_route2.head_dw2_q,96,0,core_clk,,no,100.0,100.0,0.71
u_route2.head_dw3_q,96,0,core_clk,,no,100.0,100.0,0.0
u_route2.prefetch_base_upper,96,0,core_clk,u_route2.g_window[1].g_address.u_gate_prefetch_base_upper u_route2.g_window[2].g_address.u_gate_prefetch_base_upper u_route2.g_window[3].g_address.u_gate_prefetch_base_upper,no,100.0,5.95,0.11
u_route2.prefetch_limit_upper,96,0,core_clk,u_route2.g_window[1].g_address.u_gate_prefetch_limit_upper u_route2.g_window[2].g_address.u_gate_prefetch_limit_upper u_route2.g_window[3].g_address.u_gate_prefetch_limit_upper,no,100.0,5.95,0.11
u_route3.head_dw0_q,96,0,core_clk,,no,100.0,100.0,0.04
u_route3.head_dw2_q,96,0,core_clk,,no,100.0,100.0,0.71
u_route3.head_dw3_q,96,0,core_clk,,no,100.0,100.0,0.0
u_route3.prefetch_base_upper,96,0,core_clk,u_route3.g_window[1].g_address.u_gate_prefetch_base_upper u_route3.g_window[2].g_address.u_gate_prefetch_base_upper u_route3.g_window[3].g_address.u_gate_prefetch_base_upper,no,100.0,5.95,0.11
u_route3.prefetch_limit_upper,96,0,core_clk,u_route3.g_window[1].g_address.u_gate_prefetch_limit_upper u_route3.g_window[2].g_address.u_gate_prefetch_limit_upper u_route3.g_window[3].g_address.u_gate_prefetch_limit_upper,no,100.0,5.95,0.11
u_config_space.device_control,60,0,core_clk,u_config_space.g_header[0].u_gate_device_control u_config_space.g_header[1].u_gate_device_control u_config_space.g_header[2].u_gate_device_control u_config_space.g_header[3].u_gate_device_control,no,100.0,5.84,0.0
u_arbiter0.data_sum_q,48,0,core_clk,,no,100.0,100.0,0.78
u_arbiter1.data_sum_q,48,0,core_clk,,no,100.0,100.0,1.13
u_arbiter2.data_sum_q,48,0,core_clk,,no,100.0,100.0,1.2
u_arbiter3.data_sum_q,48,0,core_clk,,no,100.0,100.0,1.17
u_config_space.memory_base,48,0,core_clk,u_config_space.g_header[0].u_gate_memory_window u_config_space.g_header[1].u_gate_memory_window u_config_space.g_header[2].u_gate_memory_window u_config_space.g_header[3].u_gate_memory_window,no,100.0,5.95,0.11
u_config_space.memory_limit,48,0,core_clk,u_config_space.g_header[0].u_gate_memory_window u_config_space.g_header[1].u_gate_memory_window u_config_space.g_header[2].u_gate_memory_window u_config_space.g_header[3].u_gate_memory_window,no,100.0,5.95,0.11
u_config_space.prefetch_base,48,0,core_clk,u_config_space.g_header[0].u_gate_prefetch_window u_config_space.g_header[1].u_gate_prefetch_window u_config_space.g_header[2].u_gate_prefetch_window u_config_space.g_header[3].u_gate_prefetch_window,no,100.0,5.95,0.0
u_config_space.prefetch_limit,48,0,core_clk,u_config_space.g_header[0].u_gate_prefetch_window u_config_space.g_header[1].u_gate_prefetch_window u_config_space.g_header[2].u_gate_prefetch_window u_config_space.g_header[3].u_gate_prefetch_window,no,100.0,5.95,0.11
u_arbiter0.hold_next_q,44,0,core_clk,,no,100.0,100.0,0.14
u_arbiter0.offer_words_q,44,0,core_clk,,no,100.0,100.0,0.11
u_arbiter0.words_sum_q,44,0,core_clk,,no,100.0,100.0,1.52
u_arbiter1.hold_next_q,44,0,core_clk,,no,100.0,100.0,0.18
u_arbiter1.offer_words_q,44,0,core_clk,,no,100.0,100.0,0.14
u_arbiter1.words_sum_q,44,0,core_clk,,no,100.0,100.0,0.85
u_arbiter2.hold_next_q,44,0,core_clk,,no,100.0,100.0,0.21
u_arbiter2.offer_words_q,44,0,core_clk,,no,100.0,100.0,0.18
u_arbiter2.words_sum_q,44,0,core_clk,,no,100.0,100.0,0.88
u_arbiter3.hold_next_q,44,0,core_clk,,no,100.0,100.0,0.21
u_arbiter3.offer_words_q,44,0,core_clk,,no,100.0,100.0,0.18
u_arbiter3.words_sum_q,44,0,core_clk,,no,100.0,100.0,0.85
u_arbiter0.data_consumed_q,36,36,core_clk,,yes,7.22,100.0,0.71
u_arbiter0.offer_data_credits_q,36,0,core_clk,,no,100.0,100.0,0.07
u_arbiter1.data_consumed_q,36,36,core_clk,,yes,8.53,100.0,0.71
u_arbiter1.offer_data_credits_q,36,0,core_clk,,no,100.0,100.0,0.11
u_arbiter2.data_consumed_q,36,36,core_clk,,yes,8.53,100.0,0.71
u_arbiter2.offer_data_credits_q,36,0,core_clk,,no,100.0,100.0,0.14
u_arbiter3.data_consumed_q,36,36,core_clk,,yes,8.53,100.0,0.71
u_arbiter3.offer_data_credits_q,36,0,core_clk,,no,100.0,100.0,0.14
u_route0.memory_base,36,0,core_clk,u_route0.g_window[1].g_address.u_gate_memory_window u_route0.g_window[2].g_address.u_gate_memory_window u_route0.g_window[3].g_address.u_gate_memory_window,no,100.0,5.95,0.11
u_route0.memory_limit,36,0,core_clk,u_route0.g_window[1].g_address.u_gate_memory_window u_route0.g_window[2].g_address.u_gate_memory_window u_route0.g_window[3].g_address.u_gate_memory_window,no,100.0,5.95,0.11
u_route0.prefetch_base,36,0,core_clk,u_route0.g_window[1].g_address.u_gate_prefetch_window u_route0.g_window[2].g_address.u_gate_prefetch_window u_route0.g_window[3].g_address.u_gate_prefetch_window,no,100.0,5.95,0.0
u_route0.prefetch_limit,36,0,core_clk,u_route0.g_window[1].g_address.u_gate_prefetch_window u_route0.g_window[2].g_address.u_gate_prefetch_window u_route0.g_window[3].g_address.u_gate_prefetch_window,no,100.0,5.95,0.11
u_route1.memory_base,36,0,core_clk,u_route1.g_window[1].g_address.u_gate_memory_window u_route1.g_window[2].g_address.u_gate_memory_window u_route1.g_window[3].g_address.u_gate_memory_window,no,100.0,5.95,0.11
u_route1.memory_limit,36,0,core_clk,u_route1.g_window[1].g_address.u_gate_memory_window u_route1.g_window[2].g_address.u_gate_memory_window u_route1.g_window[3].g_address.u_gate_memory_window,no,100.0,5.95,0.11
u_route1.prefetch_base,36,0,core_clk,u_route1.g_window[1].g_address.u_gate_prefetch_window u_route1.g_window[2].g_address.u_gate_prefetch_window u_route1.g_window[3].g_address.u_gate_prefetch_window,no,100.0,5.95,0.0
u_route1.prefetch_limit,36,0,core_clk,u_route1.g_window[1].g_address.u_gate_prefetch_window u_route1.g_window[2].g_address.u_gate_prefetch_window u_route1.g_window[3].g_address.u_gate_prefetch_window,no,100.0,5.95,0.11
u_route2.memory_base,36,0,core_clk,u_route2.g_window[1].g_address.u_gate_memory_window u_route2.g_window[2].g_address.u_gate_memory_window u_route2.g_window[3].g_address.u_gate_memory_window,no,100.0,5.95,0.11
u_route2.memory_limit,36,0,core_clk,u_route2.g_window[1].g_address.u_gate_memory_window u_route2.g_window[2].g_address.u_gate_memory_window u_route2.g_window[3].g_address.u_gate_memory_window,no,100.0,5.95,0.11
u_route2.prefetch_base,36,0,core_clk,u_route2.g_window[1].g_address.u_gate_prefetch_window u_route2.g_window[2].g_address.u_gate_prefetch_window u_route2.g_window[3].g_address.u_gate_prefetch_window,no,100.0,5.95,0.0
u_route2.prefetch_limit,36,0,core_clk,u_route2.g_window[1].g_address.u_gate_prefetch_window u_route2.g_window[2].g_address.u_gate_prefetch_window u_route2.g_window[3].g_address.u_gate_prefetch_window,no,100.0,5.95,0.11
u_route3.memory_base,36,0,core_clk,u_route3.g_window[1].g_address.u_gate_memory_window u_route3.g_window[2].g_address.u_gate_memory_window u_route3.g_window[3].g_address.u_gate_memory_window,no,100.0,5.95,0.11
u_route3.memory_limit,36,0,core_clk,u_route3.g_window[1].g_address.u_gate_memory_window u_route3.g_window[2].g_address.u_gate_memory_window u_route3.g_window[3].g_address.u_gate_memory_window,no,100.0,5.95,0.11
u_route3.prefetch_base,36,0,core_clk,u_route3.g_window[1].g_address.u_gate_prefetch_window u_route3.g_window[2].g_address.u_gate_prefetch_window u_route3.g_window[3].g_address.u_gate_prefetch_window,no,100.0,5.95,0.0
u_route3.prefetch_limit,36,0,core_clk,u_route3.g_window[1].g_address.u_gate_prefetch_window u_route3.g_window[2].g_address.u_gate_prefetch_window u_route3.g_window[3].g_address.u_gate_prefetch_window,no,100.0,5.95,0.11
u_route0.routed_words_q,33,0,core_clk,u_route0.g_routed[0].u_gate_routed_head u_route0.g_routed[1].u_gate_routed_head u_route0.g_routed[2].u_gate_routed_head,no,100.0,7.33,0.11
u_route1.routed_words_q,33,0,core_clk,u_route1.g_routed[0].u_gate_routed_head u_route1.g_routed[1].u_gate_routed_head u_route1.g_routed[2].u_gate_routed_head,no,100.0,2.44,0.04
u_route2.routed_words_q,33,0,core_clk,u_route2.g_routed[0].u_gate_routed_head u_route2.g_routed[1].u_gate_routed_head u_route2.g_routed[2].u_gate_routed_head,no,100.0,2.58,0.04
u_route3.routed_words_q,33,0,core_clk,u_route3.g_routed[0].u_gate_routed_head u_route3.g_routed[1].u_gate_routed_head u_route3.g_routed[2].u_gate_routed_head,no,100.0,2.58,0.04
u_completer.access_data,32,0,core_clk,u_completer.u_gate_access,no,100.0,0.71,0.6
u_completer.completion_data,32,0,core_clk,u_completer.u_gate_completion_data,no,100.0,2.12,2.12
u_completer.read_data_q,32,0,core_clk,u_completer.u_gate_read_data,no,100.0,0.71,0.0
u_completer.request_data,32,0,core_clk,u_completer.u_gate_request_data,no,100.0,0.71,0.6
u_config_space.access_read_data,32,0,core_clk,u_config_space.u_gate_read_data,no,100.0,0.0,0.0
u_config_space.cfg_write_value,32,0,core_clk,,no,100.0,100.0,0.64
u_config_space.primary_bus,32,0,core_clk,u_config_space.g_header[0].u_gate_bus_numbers u_config_space.g_header[1].u_gate_bus_numbers u_config_space.g_header[2].u_gate_bus_numbers u_config_space.g_header[3].u_gate_bus_numbers,no,100.0,5.98,0.14
u_config_space.secondary_bus,32,0,core_clk,u_config_space.g_header[0].u_gate_bus_numbers u_config_space.g_header[1].u_gate_bus_numbers u_config_space.g_header[2].u_gate_bus_numbers u_config_space.g_header[3].u_gate_bus_numbers,no,100.0,5.98,0.14
u_config_space.subordinate_bus,32,0,core_clk,u_config_space.g_header[0].u_gate_bus_numbers u_config_space.g_header[1].u_gate_bus_numbers u_config_space.g_header[2].u_gate_bus_numbers u_config_space.g_header[3].u_gate_bus_numbers,no,100.0,5.98,0.14
u_route0.route_address_high,32,0,core_clk,,no,100.0,100.0,0.0
u_route0.secondary_bus,32,0,core_clk,u_route0.g_window[0].u_gate_bus_range u_route0.g_window[1].u_gate_bus_range u_route0.g_window[2].u_gate_bus_range u_route0.g_window[3].u_gate_bus_range,no,100.0,5.98,0.14
u_route0.subordinate_bus,32,0,core_clk,u_route0.g_window[0].u_gate_bus_range u_route0.g_window[1].u_gate_bus_range u_route0.g_window[2].u_gate_bus_range u_route0.g_window[3].u_gate_bus_range,no,100.0,5.98,0.14
u_route0.write_value_q,32,0,core_clk,,no,100.0,100.0,0.64
u_route1.route_address_high,32,0,core_clk,,no,100.0,100.0,0.0
u_route1.secondary_bus,32,0,core_clk,u_route1.g_window[0].u_gate_bus_range u_route1.g_window[1].u_gate_bus_range u_route1.g_window[2].u_gate_bus_range u_route1.g_window[3].u_gate_bus_range,no,100.0,5.98,0.14
u_route1.subordinate_bus,32,0,core_clk,u_route1.g_window[0].u_gate_bus_range u_route1.g_window[1].u_gate_bus_range u_route1.g_window[2].u_gate_bus_range u_route1.g_window[3].u_gate_bus_range,no,100.0,5.98,0.14
u_route1.write_value_q,32,0,core_clk,,no,100.0,100.0,0.64
u_route2.route_address_high,32,0,core_clk,,no,100.0,100.0,0.0
u_route2.secondary_bus,32,0,core_clk,u_route2.g_window[0].u_gate_bus_range u_route2.g_window[1].u_gate_bus_range u_route2.g_window[2].u_gate_bus_range u_route2.g_window[3].u_gate_bus_range,no,100.0,5.98,0.14
u_route2.subordinate_bus,32,0,core_clk,u_route2.g_window[0].u_gate_bus_range u_route2.g_window[1].u_gate_bus_range u_route2.g_window[2].u_gate_bus_range u_route2.g_window[3].u_gate_bus_range,no,100.0,5.98,0.14
u_route2.write_value_q,32,0,core_clk,,no,100.0,100.0,0.64
u_route3.route_address_high,32,0,core_clk,,no,100.0,100.0,0.0
u_route3.secondary_bus,32,0,core_clk,u_route3.g_window[0].u_gate_bus_range u_route3.g_window[1].u_gate_bus_range u_route3.g_window[2].u_gate_bus_range u_route3.g_window[3].u_gate_bus_range,no,100.0,5.98,0.14
u_route3.subordinate_bus,32,0,core_clk,u_route3.g_window[0].u_gate_bus_range u_route3.g_window[1].u_gate_bus_range u_route3.g_window[2].u_gate_bus_range u_route3.g_window[3].u_gate_bus_range,no,100.0,5.98,0.14
u_route3.write_value_q,32,0,core_clk,,no,100.0,100.0,0.64
u_tlp_xbar.completer_data_q,32,0,core_clk,,no,100.0,100.0,2.12
u_tlp_xbar.g_output[0].data_q,32,0,core_clk,,no,100.0,100.0,50.97
u_tlp_xbar.g_output[1].data_q,32,0,core_clk,,no,100.0,100.0,48.14
u_tlp_xbar.g_output[2].data_q,32,0,core_clk,,no,100.0,100.0,48.14
u_tlp_xbar.g_output[3].data_q,32,0,core_clk,,no,100.0,100.0,48.14
u_tlp_xbar.g_source[0].data_q,32,0,core_clk,,no,100.0,100.0,50.27
u_tlp_xbar.g_source[1].data_q,32,0,core_clk,,no,100.0,100.0,47.86
u_tlp_xbar.g_source[2].data_q,32,0,core_clk,,no,100.0,100.0,48.0
u_tlp_xbar.g_source[3].data_q,32,0,core_clk,,no,100.0,100.0,48.0
u_tlp_xbar.local_data,32,0,core_clk,,no,100.0,100.0,3.54
u_credit_xbar.g_route[0].g_egress[1].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_credit_xbar.g_route[0].g_egress[2].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_credit_xbar.g_route[0].g_egress[3].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_credit_xbar.g_route[1].g_egress[0].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_credit_xbar.g_route[1].g_egress[2].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_credit_xbar.g_route[1].g_egress[3].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_credit_xbar.g_route[2].g_egress[0].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_credit_xbar.g_route[2].g_egress[1].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_credit_xbar.g_route[2].g_egress[3].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_credit_xbar.g_route[3].g_egress[0].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_credit_xbar.g_route[3].g_egress[1].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_credit_xbar.g_route[3].g_egress[2].g_copy.status_q,27,0,core_clk,,no,100.0,100.0,0.18
u_route0.routed_data_credits_q,27,0,core_clk,u_route0.g_routed[0].u_gate_routed_head u_route0.g_routed[1].u_gate_routed_head u_route0.g_routed[2].u_gate_routed_head,no,100.0,7.33,0.11
u_route1.routed_data_credits_q,27,0,core_clk,u_route1.g_routed[0].u_gate_routed_head u_route1.g_routed[1].u_gate_routed_head u_route1.g_routed[2].u_gate_routed_head,no,100.0,2.44,0.04
u_route2.routed_data_credits_q,27,0,core_clk,u_route2.g_routed[0].u_gate_routed_head u_route2.g_routed[1].u_gate_routed_head u_route2.g_routed[2].u_gate_routed_head,no,100.0,2.58,0.04
u_route3.routed_data_credits_q,27,0,core_clk,u_route3.g_routed[0].u_gate_routed_head u_route3.g_routed[1].u_gate_routed_head u_route3.g_routed[2].u_gate_routed_head,no,100.0,2.58,0.04
u_arbiter0.header_consumed_q,24,24,core_clk,,yes,7.22,100.0,1.42
u_arbiter0.header_next_q,24,0,core_clk,,no,100.0,100.0,1.45
u_arbiter1.header_consumed_q,24,24,core_clk,,yes,8.53,100.0,0.71
u_arbiter1.header_next_q,24,0,core_clk,,no,100.0,100.0,0.74
u_arbiter2.header_consumed_q,24,24,core_clk,,yes,8.53,100.0,0.71
u_arbiter2.header_next_q,24,0,core_clk,,no,100.0,100.0,0.74
u_arbiter3.header_consumed_q,24,24,core_clk,,yes,8.53,100.0,0.71
u_arbiter3.header_next_q,24,0,core_clk,,no,100.0,100.0,0.74
u_arbiter0.same_type_q,16,0,core_clk,,no,100.0,100.0,0.07
u_arbiter1.same_type_q,16,0,core_clk,,no,100.0,100.0,0.5
u_arbiter2.same_type_q,16,0,core_clk,,no,100.0,100.0,0.5
u_arbiter3.same_type_q,16,0,core_clk,,no,100.0,100.0,0.5
u_completer.completer_id_q,16,0,core_clk,u_completer.u_gate_completer_id,no,100.0,0.71,0.14
u_completer.requester_id,16,0,core_clk,u_completer.u_gate_requester,no,100.0,0.71,0.0
u_arbiter0.commit_data_sum_q,12,0,core_clk,,no,100.0,100.0,2.12
u_arbiter0.reserved_for_q,12,0,core_clk,,no,100.0,100.0,0.0
u_arbiter0.type_onehot_q,12,0,core_clk,,no,100.0,100.0,0.07
u_arbiter1.commit_data_sum_q,12,0,core_clk,,no,100.0,100.0,2.12
u_arbiter1.reserved_for_q,12,0,core_clk,,no,100.0,100.0,0.0
u_arbiter1.type_onehot_q,12,0,core_clk,,no,100.0,100.0,0.5
u_arbiter2.commit_data_sum_q,12,0,core_clk,,no,100.0,100.0,2.12
u_arbiter2.reserved_for_q,12,0,core_clk,,no,100.0,100.0,0.0
u_arbiter2.type_onehot_q,12,0,core_clk,,no,100.0,100.0,0.5
u_arbiter3.commit_data_sum_q,12,0,core_clk,,no,100.0,100.0,2.12
u_arbiter3.reserved_for_q,12,0,core_clk,,no,100.0,100.0,0.0
u_arbiter3.type_onehot_q,12,0,core_clk,,no,100.0,100.0,0.5
u_route0.route_address_block,12,0,core_clk,,no,100.0,100.0,81.7
u_route1.route_address_block,12,0,core_clk,,no,100.0,100.0,43.5
u_route2.route_address_block,12,0,core_clk,,no,100.0,100.0,43.5
u_route3.route_address_block,12,0,core_clk,,no,100.0,100.0,43.5
u_arbiter0.commit_words_sum_q,11,0,core_clk,,no,100.0,100.0,4.25
u_arbiter0.granted_words_q,11,11,core_clk,,yes,7.22,100.0,1.42
u_arbiter0.hold_q,11,11,core_clk,,yes,55.36,100.0,49.56
u_arbiter1.commit_words_sum_q,11,0,core_clk,,no,100.0,100.0,2.12
u_arbiter1.granted_words_q,11,11,core_clk,,yes,8.53,100.0,0.71
u_arbiter1.hold_q,11,11,core_clk,,yes,55.26,100.0,47.43
u_arbiter2.commit_words_sum_q,11,0,core_clk,,no,100.0,100.0,2.12
u_arbiter2.granted_words_q,11,11,core_clk,,yes,8.53,100.0,0.71
u_arbiter2.hold_q,11,11,core_clk,,yes,55.26,100.0,47.43
u_arbiter3.commit_words_sum_q,11,0,core_clk,,no,100.0,100.0,2.12
u_arbiter3.granted_words_q,11,11,core_clk,,yes,8.53,100.0,0.71
u_arbiter3.hold_q,11,11,core_clk,,yes,55.26,100.0,47.43
u_completer.offer_words,11,11,core_clk,,yes,2.83,100.0,0.04
u_route0.decode_words_q,11,0,core_clk,,no,100.0,100.0,60.71
u_route0.offer_words_q,11,11,core_clk,,yes,1.42,100.0,0.07
u_route0.pop_gap_q,11,11,core_clk,,yes,50.27,100.0,50.27
u_route1.decode_words_q,11,0,core_clk,,no,100.0,100.0,43.58
u_route1.offer_words_q,11,11,core_clk,,yes,0.71,100.0,0.04
u_route1.pop_gap_q,11,11,core_clk,,yes,47.43,100.0,47.43
u_route2.decode_words_q,11,0,core_clk,,no,100.0,100.0,43.58
u_route2.offer_words_q,11,11,core_clk,,yes,0.71,100.0,0.04
u_route2.pop_gap_q,11,11,core_clk,,yes,47.43,100.0,47.43
u_route3.decode_words_q,11,0,core_clk,,no,100.0,100.0,43.58
u_route3.offer_words_q,11,11,core_clk,,yes,0.71,100.0,0.04
u_route3.pop_gap_q,11,11,core_clk,,yes,47.43,100.0,47.43
u_completer.access_register,10,0,core_clk,u_completer.u_gate_access,no,100.0,0.71,0.71
u_completer.request_register,10,0,core_clk,u_completer.u_gate_request_target,no,100.0,0.71,0.71
u_route0.route_length,10,0,core_clk,,no,100.0,100.0,60.67
u_route1.route_length,10,0,core_clk,,no,100.0,100.0,43.58
u_route2.route_length,10,0,core_clk,,no,100.0,100.0,43.58
u_route3.route_length,10,0,core_clk,,no,100.0,100.0,43.58
u_completer.offer_data_credits,9,9,core_clk,,yes,2.83,100.0,0.0
u_route0.decode_data_credits_q,9,0,core_clk,,no,100.0,100.0,60.67
u_route0.offer_data_credits_q,9,9,core_clk,,yes,1.42,100.0,0.07
u_route0.routed_dest_q,9,0,core_clk,u_route0.g_routed[0].u_gate_routed_head u_route0.g_routed[1].u_gate_routed_head u_route0.g_routed[2].u_gate_routed_head,no,100.0,7.33,0.11
u_route1.decode_data_credits_q,9,0,core_clk,,no,100.0,100.0,43.54
u_route1.offer_data_credits_q,9,9,core_clk,,yes,0.71,100.0,0.04
u_route1.routed_dest_q,9,0,core_clk,u_route1.g_routed[0].u_gate_routed_head u_route1.g_routed[1].u_gate_routed_head u_route1.g_routed[2].u_gate_routed_head,no,100.0,2.44,0.04
u_route2.decode_data_credits_q,9,0,core_clk,,no,100.0,100.0,43.54
u_route2.offer_data_credits_q,9,9,core_clk,,yes,0.71,100.0,0.04
u_route2.routed_dest_q,9,0,core_clk,u_route2.g_routed[0].u_gate_routed_head u_route2.g_routed[1].u_gate_routed_head u_route2.g_routed[2].u_gate_routed_head,no,100.0,2.58,0.04
u_route3.decode_data_credits_q,9,0,core_clk,,no,100.0,100.0,43.54
u_route3.offer_data_credits_q,9,9,core_clk,,yes,0.71,100.0,0.04
u_route3.routed_dest_q,9,0,core_clk,u_route3.g_routed[0].u_gate_routed_head u_route3.g_routed[1].u_gate_routed_head u_route3.g_routed[2].u_gate_routed_head,no,100.0,2.58,0.0
u_arbiter0.granted_tlps_q,8,8,core_clk,,yes,7.22,100.0,1.42
u_arbiter1.granted_tlps_q,8,8,core_clk,,yes,8.53,100.0,0.71
u_arbiter2.granted_tlps_q,8,8,core_clk,,yes,8.53,100.0,0.71
u_arbiter3.granted_tlps_q,8,8,core_clk,,yes,8.53,100.0,0.71
u_completer.access_bus,8,0,core_clk,u_completer.u_gate_access,no,100.0,0.71,0.07
u_completer.request_bus,8,0,core_clk,u_completer.u_gate_request_target,no,100.0,0.71,0.07
u_completer.request_tag,8,0,core_clk,u_completer.u_gate_requester,no,100.0,0.71,0.71
u_config_space.captured_bus,8,0,core_clk,u_config_space.u_gate_captured_id,no,100.0,5.91,0.04
u_route0.route_format_kind,8,0,core_clk,,no,100.0,100.0,81.73
u_route0.route_target_bus,8,0,core_clk,,no,100.0,100.0,81.7
u_route1.route_format_kind,8,0,core_clk,,no,100.0,100.0,43.58
u_route1.route_target_bus,8,0,core_clk,,no,100.0,100.0,43.5
u_route2.route_format_kind,8,0,core_clk,,no,100.0,100.0,43.58
u_route2.route_target_bus,8,0,core_clk,,no,100.0,100.0,43.5
u_route3.route_format_kind,8,0,core_clk,,no,100.0,100.0,43.58
u_route3.route_target_bus,8,0,core_clk,,no,100.0,100.0,43.5
u_arbiter0.offer_type_q,7,0,core_clk,,no,100.0,100.0,0.04
u_arbiter1.offer_type_q,7,0,core_clk,,no,100.0,100.0,0.46
u_arbiter2.offer_type_q,7,0,core_clk,,no,100.0,100.0,0.46
u_arbiter3.offer_type_q,7,0,core_clk,,no,100.0,100.0,0.46
u_completer.access_device,5,0,core_clk,u_completer.u_gate_access,no,100.0,0.71,0.07
u_completer.request_device,5,0,core_clk,u_completer.u_gate_request_target,no,100.0,0.71,0.07
u_config_space.captured_device,5,0,core_clk,u_config_space.u_gate_captured_id,no,100.0,5.91,0.0
u_route0.decode_kind_q,5,0,core_clk,,no,100.0,100.0,81.7
u_route1.decode_kind_q,5,0,core_clk,,no,100.0,100.0,0.0
u_route2.decode_kind_q,5,0,core_clk,,no,100.0,100.0,0.0
u_route3.decode_kind_q,5,0,core_clk,,no,100.0,100.0,0.0
u_arbiter0.checked_q,4,0,core_clk,,no,100.0,100.0,2.83
u_arbiter0.fits_q,4,0,core_clk,,no,100.0,100.0,2.83
u_arbiter0.grant,4,0,core_clk,,no,100.0,100.0,2.83
u_arbiter0.offer_valid_q,4,0,core_clk,,no,100.0,100.0,2.83
u_arbiter1.checked_q,4,0,core_clk,,no,100.0,100.0,1.42
u_arbiter1.fits_q,4,0,core_clk,,no,100.0,100.0,1.42
u_arbiter1.grant,4,0,core_clk,,no,100.0,100.0,1.42
u_arbiter1.offer_valid_q,4,0,core_clk,,no,100.0,100.0,1.42
u_arbiter2.checked_q,4,0,core_clk,,no,100.0,100.0,1.42
u_arbiter2.fits_q,4,0,core_clk,,no,100.0,100.0,1.42
u_arbiter2.grant,4,0,core_clk,,no,100.0,100.0,1.42
u_arbiter2.offer_valid_q,4,0,core_clk,,no,100.0,100.0,1.42
u_arbiter3.checked_q,4,0,core_clk,,no,100.0,100.0,1.42
u_arbiter3.fits_q,4,0,core_clk,,no,100.0,100.0,1.42
u_arbiter3.grant,4,0,core_clk,,no,100.0,100.0,1.42
u_arbiter3.offer_valid_q,4,0,core_clk,,no,100.0,100.0,1.42
u_completer.access_byte_enable,4,0,core_clk,u_completer.u_gate_access,no,100.0,0.71,0.04
u_completer.local_grant,4,0,core_clk,,no,100.0,100.0,1.42
u_completer.local_offer_held_q,4,0,core_clk,,no,100.0,100.0,1.42
u_completer.local_offer_q,4,0,core_clk,,no,100.0,100.0,1.42
u_completer.offer_valid,4,4,core_clk,,yes,3.54,100.0,1.42
u_completer.port_up_q,4,0,core_clk,,no,100.0,100.0,0.07
u_completer.request_byte_enable,4,0,core_clk,u_completer.u_gate_requester,no,100.0,0.71,0.04
u_config_space.bus_master_enable,4,4,core_clk,,yes,5.98,100.0,0.14
u_config_space.cfg_retrain,4,0,core_clk,,no,100.0,100.0,0.0
u_config_space.cfg_write_register,4,0,core_clk,,no,100.0,100.0,0.71
u_config_space.dl_up_q,4,0,core_clk,,no,100.0,100.0,0.07
u_config_space.link_training_q,4,0,core_clk,,no,100.0,100.0,0.14
u_config_space.memory_space_enable,4,4,core_clk,,yes,5.98,100.0,0.14
u_config_space.secondary_bus_reset,4,4,core_clk,,yes,5.84,100.0,0.0
u_route0.decode_bus_hit_q,4,0,core_clk,,no,100.0,100.0,81.7
u_route0.decode_bus_secondary_q,4,0,core_clk,,no,100.0,100.0,81.7
u_route0.write_register_q,4,0,core_clk,,no,100.0,100.0,0.71
u_route1.decode_bus_hit_q,4,0,core_clk,,no,100.0,100.0,0.18
u_route1.write_register_q,4,0,core_clk,,no,100.0,100.0,0.71
u_route2.decode_bus_hit_q,4,0,core_clk,,no,100.0,100.0,0.18
u_route2.write_register_q,4,0,core_clk,,no,100.0,100.0,0.71
u_route3.decode_bus_hit_q,4,0,core_clk,,no,100.0,100.0,0.18
u_route3.write_register_q,4,0,core_clk,,no,100.0,100.0,0.71
u_arbiter0.commit_type_q,3,0,core_clk,,no,100.0,100.0,2.83
u_arbiter1.commit_type_q,3,0,core_clk,,no,100.0,100.0,1.42
u_arbiter2.commit_type_q,3,0,core_clk,,no,100.0,100.0,1.42
u_arbiter3.commit_type_q,3,0,core_clk,,no,100.0,100.0,1.42
u_completer.launch_wait_q,3,3,core_clk,,yes,3.54,100.0,3.54
u_completer.request_attributes,3,0,core_clk,u_completer.u_gate_request_kind,no,100.0,0.71,0.0
u_completer.request_class,3,0,core_clk,u_completer.u_gate_request_kind,no,100.0,0.71,0.0
u_completer.request_function,3,0,core_clk,u_completer.u_gate_request_target,no,100.0,0.71,0.0
u_completer.state_q,3,3,core_clk,,yes,4.96,100.0,4.96
u_completer.status_q,3,3,core_clk,,yes,0.71,100.0,0.0
u_completer.word_index_q,3,3,core_clk,,yes,5.66,100.0,5.63
u_config_space.cfg_link_disable,3,0,core_clk,,no,100.0,100.0,0.07
u_config_space.link_disable,3,3,core_clk,,yes,5.84,100.0,0.0
u_route0.decode_base_lower_fits_q,3,0,core_clk,,no,100.0,100.0,0.04
u_route0.decode_base_upper_equal_q,3,0,core_clk,,no,100.0,100.0,0.14
u_route0.decode_base_upper_less_q,3,0,core_clk,,no,100.0,100.0,0.0
u_route0.decode_limit_lower_fits_q,3,0,core_clk,,no,100.0,100.0,53.49
u_route0.decode_limit_upper_equal_q,3,0,core_clk,,no,100.0,100.0,0.14
u_route0.decode_limit_upper_less_q,3,0,core_clk,,no,100.0,100.0,0.11
u_route0.decode_memory_hit_q,3,0,core_clk,,no,100.0,100.0,52.81
u_route0.head_older_q,3,0,core_clk,,no,100.0,100.0,1.17
u_route0.head_valid_q,3,0,core_clk,,no,100.0,100.0,2.83
u_route0.ig_pop_dest,3,3,core_clk,,yes,1.42,100.0,0.07
u_route0.offer_dest_q,3,3,core_clk,,yes,1.42,100.0,0.07
u_route0.popped_q,3,0,core_clk,,no,100.0,100.0,2.83
u_route0.routed_cfg0_q,3,0,core_clk,u_route0.g_routed[0].u_gate_routed_head u_route0.g_routed[1].u_gate_routed_head u_route0.g_routed[2].u_gate_routed_head,no,100.0,7.33,0.0
u_route0.routed_current_q,3,0,core_clk,,no,100.0,100.0,2.83
u_route0.routed_drop_q,3,0,core_clk,u_route0.g_routed[0].u_gate_routed_head u_route0.g_routed[1].u_gate_routed_head u_route0.g_routed[2].u_gate_routed_head,no,100.0,7.33,0.0
u_route1.decode_base_lower_fits_q,3,0,core_clk,,no,100.0,100.0,0.04
u_route1.decode_base_upper_equal_q,3,0,core_clk,,no,100.0,100.0,0.14
u_route1.decode_base_upper_less_q,3,0,core_clk,,no,100.0,100.0,0.0
u_route1.decode_limit_lower_fits_q,3,0,core_clk,,no,100.0,100.0,43.5
u_route1.decode_limit_upper_equal_q,3,0,core_clk,,no,100.0,100.0,0.14
u_route1.decode_limit_upper_less_q,3,0,core_clk,,no,100.0,100.0,0.11
u_route1.decode_memory_hit_q,3,0,core_clk,,no,100.0,100.0,43.61
u_route1.head_older_q,3,0,core_clk,,no,100.0,100.0,0.04
u_route1.head_valid_q,3,0,core_clk,,no,100.0,100.0,1.42
u_route1.ig_pop_dest,3,3,core_clk,,yes,0.71,100.0,0.04
u_route1.offer_dest_q,3,3,core_clk,,yes,0.71,100.0,0.04
u_route1.popped_q,3,0,core_clk,,no,100.0,100.0,1.42
u_route1.routed_current_q,3,0,core_clk,,no,100.0,100.0,1.42
u_route1.routed_drop_q,3,0,core_clk,u_route1.g_routed[0].u_gate_routed_head u_route1.g_routed[1].u_gate_routed_head u_route1.g_routed[2].u_gate_routed_head,no,100.0,2.44,0.0
u_route2.decode_base_lower_fits_q,3,0,core_clk,,no,100.0,100.0,0.04
u_route2.decode_base_upper_equal_q,3,0,core_clk,,no,100.0,100.0,0.14
u_route2.decode_base_upper_less_q,3,0,core_clk,,no,100.0,100.0,0.0
u_route2.decode_limit_lower_fits_q,3,0,core_clk,,no,100.0,100.0,43.5
u_route2.decode_limit_upper_equal_q,3,0,core_clk,,no,100.0,100.0,0.14
u_route2.decode_limit_upper_less_q,3,0,core_clk,,no,100.0,100.0,0.11
u_route2.decode_memory_hit_q,3,0,core_clk,,no,100.0,100.0,43.61
u_route2.head_older_q,3,0,core_clk,,no,100.0,100.0,0.04
u_route2.head_valid_q,3,0,core_clk,,no,100.0,100.0,1.42
u_route2.ig_pop_dest,3,3,core_clk,,yes,0.71,100.0,0.04
u_route2.offer_dest_q,3,3,core_clk,,yes,0.71,100.0,0.04
u_route2.popped_q,3,0,core_clk,,no,100.0,100.0,1.42
u_route2.routed_current_q,3,0,core_clk,,no,100.0,100.0,1.42
u_route2.routed_drop_q,3,0,core_clk,u_route2.g_routed[0].u_gate_routed_head u_route2.g_routed[1].u_gate_routed_head u_route2.g_routed[2].u_gate_routed_head,no,100.0,2.58,0.0
u_route3.decode_base_lower_fits_q,3,0,core_clk,,no,100.0,100.0,0.04
u_route3.decode_base_upper_equal_q,3,0,core_clk,,no,100.0,100.0,0.14
u_route3.decode_base_upper_less_q,3,0,core_clk,,no,100.0,100.0,0.0
u_route3.decode_limit_lower_fits_q,3,0,core_clk,,no,100.0,100.0,43.5
u_route3.decode_limit_upper_equal_q,3,0,core_clk,,no,100.0,100.0,0.14
u_route3.decode_limit_upper_less_q,3,0,core_clk,,no,100.0,100.0,0.11
u_route3.decode_memory_hit_q,3,0,core_clk,,no,100.0,100.0,0.14
u_route3.head_older_q,3,0,core_clk,,no,100.0,100.0,0.04
u_route3.head_valid_q,3,0,core_clk,,no,100.0,100.0,1.42
u_route3.ig_pop_dest,3,3,core_clk,,yes,0.71,100.0,0.0
u_route3.offer_dest_q,3,3,core_clk,,yes,0.71,100.0,0.0
u_route3.popped_q,3,0,core_clk,,no,100.0,100.0,1.42
u_route3.routed_current_q,3,0,core_clk,,no,100.0,100.0,1.42
u_route3.routed_drop_q,3,0,core_clk,u_route3.g_routed[0].u_gate_routed_head u_route3.g_routed[1].u_gate_routed_head u_route3.g_routed[2].u_gate_routed_head,no,100.0,2.58,0.0
u_tlp_xbar.g_source[0].dest_q,3,0,core_clk,,no,100.0,100.0,0.07
u_tlp_xbar.g_source[1].dest_q,3,0,core_clk,,no,100.0,100.0,0.04
u_tlp_xbar.g_source[2].dest_q,3,0,core_clk,,no,100.0,100.0,0.04
u_tlp_xbar.g_source[3].dest_q,3,0,core_clk,,no,100.0,100.0,0.0
u_arbiter0.turn_q,2,2,core_clk,,yes,1.42,100.0,0.07
u_arbiter1.turn_q,2,2,core_clk,,yes,0.71,100.0,0.04
u_arbiter2.turn_q,2,2,core_clk,,yes,0.71,100.0,0.04
u_arbiter3.turn_q,2,2,core_clk,,yes,0.71,100.0,0.04
u_completer.access_header,2,0,core_clk,u_completer.u_gate_access,no,100.0,0.71,0.11
u_completer.completion_port,2,2,core_clk,,yes,0.71,100.0,0.0
u_completer.source_q,2,0,core_clk,u_completer.u_gate_request_kind,no,100.0,0.71,0.0
u_completer.turn_q,2,2,core_clk,,yes,0.71,100.0,0.04
u_config_space.cfg_write_header,2,0,core_clk,,no,100.0,100.0,0.11
u_config_space.write_wait_q,2,2,core_clk,,yes,2.12,100.0,2.12
u_route0.decode_sel_q,2,0,core_clk,,no,100.0,100.0,98.83
u_route0.ig_pop_type,2,2,core_clk,,yes,1.42,100.0,0.42
u_route0.offer_type_q,2,2,core_clk,,yes,1.42,100.0,0.42
u_route0.route_sel,2,0,core_clk,,no,100.0,100.0,98.9
u_route0.select_sel_q,2,0,core_clk,,no,100.0,100.0,98.87
u_route0.sweep_q,2,0,core_clk,,no,100.0,100.0,99.96
u_route0.type_turn_q,2,2,core_clk,,yes,1.42,100.0,0.42
u_route0.write_header_q,2,0,core_clk,,no,100.0,100.0,0.11
u_route1.decode_sel_q,2,0,core_clk,,no,100.0,100.0,99.58
u_route1.ig_pop_type,2,2,core_clk,,yes,0.71,100.0,0.0
u_route1.offer_type_q,2,2,core_clk,,yes,0.71,100.0,0.0
u_route1.route_sel,2,0,core_clk,,no,100.0,100.0,99.65
u_route1.select_sel_q,2,0,core_clk,,no,100.0,100.0,99.61
u_route1.sweep_q,2,0,core_clk,,no,100.0,100.0,99.96
u_route1.type_turn_q,2,2,core_clk,,yes,0.71,100.0,0.04
u_route1.write_header_q,2,0,core_clk,,no,100.0,100.0,0.11
u_route2.decode_sel_q,2,0,core_clk,,no,100.0,100.0,99.43
u_route2.ig_pop_type,2,2,core_clk,,yes,0.71,100.0,0.0
u_route2.offer_type_q,2,2,core_clk,,yes,0.71,100.0,0.0
u_route2.route_sel,2,0,core_clk,,no,100.0,100.0,99.5
u_route2.select_sel_q,2,0,core_clk,,no,100.0,100.0,99.47
u_route2.sweep_q,2,0,core_clk,,no,100.0,100.0,99.96
u_route2.type_turn_q,2,2,core_clk,,yes,0.71,100.0,0.04
u_route2.write_header_q,2,0,core_clk,,no,100.0,100.0,0.11
u_route3.decode_sel_q,2,0,core_clk,,no,100.0,100.0,99.43
u_route3.ig_pop_type,2,2,core_clk,,yes,0.71,100.0,0.0
u_route3.offer_type_q,2,2,core_clk,,yes,0.71,100.0,0.0
u_route3.route_sel,2,0,core_clk,,no,100.0,100.0,99.5
u_route3.select_sel_q,2,0,core_clk,,no,100.0,100.0,99.47
u_route3.sweep_q,2,0,core_clk,,no,100.0,100.0,99.96
u_route3.type_turn_q,2,2,core_clk,,yes,0.71,100.0,0.04
u_route3.write_header_q,2,0,core_clk,,no,100.0,100.0,0.11
u_tlp_xbar.completer_port_q,2,0,core_clk,,no,100.0,100.0,0.0
u_tlp_xbar.local_source,2,0,core_clk,,no,100.0,100.0,0.0
u_arbiter0.commit_q,1,0,core_clk,,no,100.0,100.0,2.83
u_arbiter0.dl_up_q,1,0,core_clk,,no,100.0,100.0,0.04
u_arbiter0.hold_done_q,1,1,core_clk,,yes,55.36,100.0,2.83
u_arbiter1.commit_q,1,0,core_clk,,no,100.0,100.0,1.42
u_arbiter1.dl_up_q,1,0,core_clk,,no,100.0,100.0,0.04
u_arbiter1.hold_done_q,1,1,core_clk,,yes,55.26,100.0,1.42
u_arbiter2.commit_q,1,0,core_clk,,no,100.0,100.0,1.42
u_arbiter2.dl_up_q,1,0,core_clk,,no,100.0,100.0,0.04
u_arbiter2.hold_done_q,1,1,core_clk,,yes,55.26,100.0,1.42
u_arbiter3.commit_q,1,0,core_clk,,no,100.0,100.0,1.42
u_arbiter3.dl_up_q,1,0,core_clk,,no,100.0,100.0,0.04
u_arbiter3.hold_done_q,1,1,core_clk,,yes,55.26,100.0,1.42
u_completer.access_valid,1,0,core_clk,,no,100.0,100.0,1.42
u_completer.access_write,1,0,core_clk,u_completer.u_gate_access,no,100.0,0.71,0.04
u_completer.completion_eop,1,0,core_clk,,no,100.0,100.0,1.42
u_completer.completion_sop,1,0,core_clk,,no,100.0,100.0,1.42
u_completer.completion_valid,1,0,core_clk,,no,100.0,100.0,1.42
u_completer.config_q,1,0,core_clk,u_completer.u_gate_request_kind,no,100.0,0.71,0.04
u_completer.local_ready,1,0,core_clk,,no,100.0,100.0,0.11
u_completer.request_poisoned,1,0,core_clk,u_completer.u_gate_request_kind,no,100.0,0.71,0.0
u_completer.request_type0,1,0,core_clk,u_completer.u_gate_request_kind,no,100.0,0.71,0.07
u_completer.request_write,1,0,core_clk,u_completer.u_gate_request_kind,no,100.0,0.71,0.04
u_completer.with_data_q,1,1,core_clk,,yes,0.71,100.0,0.0
u_config_space.access_done,1,0,core_clk,,no,100.0,100.0,1.42
u_config_space.cfg_clear,1,0,core_clk,,no,100.0,100.0,0.07
u_config_space.cfg_write_valid,1,0,core_clk,,no,100.0,100.0,1.42
u_core_reset_sync.stage1,1,0,core_clk,,no,100.0,100.0,0.04
u_core_reset_sync.stage2,1,0,core_clk,,no,100.0,100.0,0.04
u_credit_xbar.g_route[0].local_ready_q,1,0,core_clk,,no,100.0,100.0,0.11
u_credit_xbar.g_route[1].local_ready_q,1,0,core_clk,,no,100.0,100.0,0.11
u_credit_xbar.g_route[2].local_ready_q,1,0,core_clk,,no,100.0,100.0,0.11
u_credit_xbar.g_route[3].local_ready_q,1,0,core_clk,,no,100.0,100.0,0.11
u_route0.clear_q,1,0,core_clk,,no,100.0,100.0,0.07
u_route0.decode_four_dw_q,1,0,core_clk,,no,100.0,100.0,0.0
u_route0.decode_prefix_q,1,0,core_clk,,no,100.0,100.0,0.0
u_route0.decode_valid_q,1,0,core_clk,,no,100.0,100.0,13.73
u_route0.ig_pop,1,0,core_clk,,no,100.0,100.0,2.83
u_route0.ig_pop_cfg0,1,1,core_clk,,yes,1.42,100.0,0.0
u_route0.ig_pop_drop,1,0,core_clk,,no,100.0,100.0,0.0
u_route0.offer_cfg0_q,1,1,core_clk,,yes,1.42,100.0,0.0
u_route0.offer_valid_q,1,1,core_clk,,yes,2.83,100.0,2.83
u_route0.offered_valid_q,1,0,core_clk,,no,100.0,100.0,2.83
u_route0.route_digest,1,0,core_clk,,no,100.0,100.0,0.0
u_route0.select_valid_q,1,0,core_clk,,no,100.0,100.0,14.02
u_route0.source_enable,1,1,core_clk,,yes,5.88,100.0,0.04
u_route0.write_valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_route1.clear_q,1,0,core_clk,,no,100.0,100.0,0.07
u_route1.decode_four_dw_q,1,0,core_clk,,no,100.0,100.0,0.0
u_route1.decode_prefix_q,1,0,core_clk,,no,100.0,100.0,0.0
u_route1.decode_valid_q,1,0,core_clk,,no,100.0,100.0,5.52
u_route1.ig_pop,1,0,core_clk,,no,100.0,100.0,1.42
u_route1.ig_pop_cfg0,1,1,core_clk,,yes,0.71,100.0,0.0
u_route1.ig_pop_drop,1,0,core_clk,,no,100.0,100.0,0.0
u_route1.offer_cfg0_q,1,1,core_clk,,yes,0.71,100.0,0.0
u_route1.offer_valid_q,1,1,core_clk,,yes,1.42,100.0,1.42
u_route1.offered_valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_route1.route_digest,1,0,core_clk,,no,100.0,100.0,0.0
u_route1.select_valid_q,1,0,core_clk,,no,100.0,100.0,5.66
u_route1.source_enable,1,1,core_clk,,yes,5.88,100.0,0.04
u_route1.write_valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_route2.clear_q,1,0,core_clk,,no,100.0,100.0,0.07
u_route2.decode_four_dw_q,1,0,core_clk,,no,100.0,100.0,0.0
u_route2.decode_prefix_q,1,0,core_clk,,no,100.0,100.0,0.0
u_route2.decode_valid_q,1,0,core_clk,,no,100.0,100.0,4.88
u_route2.ig_pop,1,0,core_clk,,no,100.0,100.0,1.42
u_route2.ig_pop_cfg0,1,1,core_clk,,yes,0.71,100.0,0.0
u_route2.ig_pop_drop,1,0,core_clk,,no,100.0,100.0,0.0
u_route2.offer_cfg0_q,1,1,core_clk,,yes,0.71,100.0,0.0
u_route2.offer_valid_q,1,1,core_clk,,yes,1.42,100.0,1.42
u_route2.offered_valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_route2.route_digest,1,0,core_clk,,no,100.0,100.0,0.0
u_route2.select_valid_q,1,0,core_clk,,no,100.0,100.0,5.66
u_route2.source_enable,1,1,core_clk,,yes,5.88,100.0,0.04
u_route2.write_valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_route3.clear_q,1,0,core_clk,,no,100.0,100.0,0.07
u_route3.decode_four_dw_q,1,0,core_clk,,no,100.0,100.0,0.0
u_route3.decode_prefix_q,1,0,core_clk,,no,100.0,100.0,0.0
u_route3.decode_valid_q,1,0,core_clk,,no,100.0,100.0,4.88
u_route3.ig_pop,1,0,core_clk,,no,100.0,100.0,1.42
u_route3.ig_pop_cfg0,1,1,core_clk,,yes,0.71,100.0,0.0
u_route3.ig_pop_drop,1,0,core_clk,,no,100.0,100.0,0.0
u_route3.offer_cfg0_q,1,1,core_clk,,yes,0.71,100.0,0.0
u_route3.offer_valid_q,1,1,core_clk,,yes,1.42,100.0,1.42
u_route3.offered_valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_route3.route_digest,1,0,core_clk,,no,100.0,100.0,0.0
u_route3.select_valid_q,1,0,core_clk,,no,100.0,100.0,5.66
u_route3.source_enable,1,1,core_clk,,yes,5.88,100.0,0.04
u_route3.write_valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.completer_eop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.completer_sop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.completer_valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_output[0].eop_q,1,0,core_clk,,no,100.0,100.0,2.83
u_tlp_xbar.g_output[0].sop_q,1,0,core_clk,,no,100.0,100.0,2.83
u_tlp_xbar.g_output[0].valid_q,1,0,core_clk,,no,100.0,100.0,2.83
u_tlp_xbar.g_output[1].eop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_output[1].sop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_output[1].valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_output[2].eop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_output[2].sop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_output[2].valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_output[3].eop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_output[3].sop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_output[3].valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_source[0].eop_q,1,0,core_clk,,no,100.0,100.0,2.83
u_tlp_xbar.g_source[0].sop_q,1,0,core_clk,,no,100.0,100.0,2.83
u_tlp_xbar.g_source[0].valid_q,1,0,core_clk,,no,100.0,100.0,2.83
u_tlp_xbar.g_source[1].eop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_source[1].sop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_source[1].valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_source[2].eop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_source[2].sop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_source[2].valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_source[3].eop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_source[3].sop_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.g_source[3].valid_q,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.local_config,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.local_eop,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.local_sop,1,0,core_clk,,no,100.0,100.0,1.42
u_tlp_xbar.local_valid,1,0,core_clk,,no,100.0,100.0,1.42
