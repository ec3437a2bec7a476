name,figure,value
psw_port,bench_line_rate_pct,100
psw_port,cell_area_um2,406500
psw_port,core_area_um2,1.55436e+06
psw_port,die_area_um2,1.57221e+06
psw_port,excepted_endpoints,408
psw_port,exceptions,14
psw_port,hold_slack_ns,0.027798
psw_port,max_delays_ns,12
psw_port,period_ns,8
psw_port,power_mw,35.8112
psw_port,setup_slack_ns,0.654655
psw_port,synth_cells,16907
psw_port,timed_endpoints,23652
psw_port,wire_length_um,1.41558e+06
redbud_psw,bench_line_rate_pct,100
redbud_psw,cell_area_um2,770311
redbud_psw,core_area_um2,7.80258e+06
redbud_psw,die_area_um2,7.85131e+06
redbud_psw,excepted_endpoints,1562
redbud_psw,exceptions,20
redbud_psw,hold_slack_ns,0.049702
redbud_psw,max_delays_ns,48
redbud_psw,period_ns,8
redbud_psw,power_mw,199.775
redbud_psw,setup_slack_ns,0.097893
redbud_psw,synth_cells,32960
redbud_psw,timed_endpoints,42253
redbud_psw,wire_length_um,3.66351e+06
