name,figure,value
psw_port,bench_line_rate_pct,100
psw_port,cell_area_um2,409207
psw_port,core_area_um2,1.55436e+06
psw_port,die_area_um2,1.57221e+06
psw_port,excepted_endpoints,408
psw_port,exceptions,14
psw_port,hold_slack_ns,0.065831
psw_port,max_delays_ns,12
psw_port,period_ns,8
psw_port,power_mw,35.9036
psw_port,setup_slack_ns,0.411292
psw_port,synth_cells,16913
psw_port,timed_endpoints,23652
psw_port,wire_length_um,1.42067e+06
redbud_psw,bench_line_rate_pct,100
redbud_psw,cell_area_um2,789012
redbud_psw,core_area_um2,7.80258e+06
redbud_psw,die_area_um2,7.85131e+06
redbud_psw,excepted_endpoints,1568
redbud_psw,exceptions,20
redbud_psw,hold_slack_ns,0.091034
redbud_psw,max_delays_ns,48
redbud_psw,period_ns,8
redbud_psw,power_mw,201.154
redbud_psw,setup_slack_ns,0.612046
redbud_psw,synth_cells,33500
redbud_psw,timed_endpoints,42904
redbud_psw,wire_length_um,3.72126e+06
redbud_psw_eco1,bench_line_rate_pct,100
redbud_psw_eco1,cell_area_um2,792265
redbud_psw_eco1,core_area_um2,7.80258e+06
redbud_psw_eco1,die_area_um2,7.85131e+06
redbud_psw_eco1,excepted_endpoints,1568
redbud_psw_eco1,exceptions,20
redbud_psw_eco1,hold_slack_ns,0.092616
redbud_psw_eco1,max_delays_ns,48
redbud_psw_eco1,period_ns,8
redbud_psw_eco1,power_mw,201.306
redbud_psw_eco1,setup_slack_ns,0.561492
redbud_psw_eco1,synth_cells,33711
redbud_psw_eco1,timed_endpoints,42922
redbud_psw_eco1,wire_length_um,3.74976e+06
