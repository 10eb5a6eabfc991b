name,figure,value
goldcrest_dbe,bench_channel_msps,75.0075
goldcrest_dbe,bench_steady_end_ns,222404
goldcrest_dbe,bench_steady_start_ns,22424.4
goldcrest_dbe,cell_area_um2,2.00787e+06
goldcrest_dbe,core_area_um2,4.56205e+06
goldcrest_dbe,die_area_um2,4.73286e+06
goldcrest_dbe,excepted_endpoints,390
goldcrest_dbe,exceptions,16
goldcrest_dbe,hold_slack_ns,0.021311
goldcrest_dbe,max_delays_ns,6.666
goldcrest_dbe,period_ns,6.666
goldcrest_dbe,power_mw,219.006
goldcrest_dbe,setup_slack_ns,0.305027
goldcrest_dbe,synth_cells,108320
goldcrest_dbe,timed_endpoints,76667
goldcrest_dbe,wire_length_um,5.51715e+06
goldcrest_dbe4,bench_channel_msps,75.0075
goldcrest_dbe4,bench_steady_end_ns,221391
goldcrest_dbe4,bench_steady_start_ns,21411.2
goldcrest_dbe4,cell_area_um2,1.59438e+06
goldcrest_dbe4,core_area_um2,3.69046e+06
goldcrest_dbe4,die_area_um2,3.84422e+06
goldcrest_dbe4,excepted_endpoints,390
goldcrest_dbe4,exceptions,16
goldcrest_dbe4,hold_slack_ns,0.020582
goldcrest_dbe4,max_delays_ns,6.666
goldcrest_dbe4,period_ns,6.666
goldcrest_dbe4,power_mw,158.985
goldcrest_dbe4,setup_slack_ns,0.145072
goldcrest_dbe4,synth_cells,80943
goldcrest_dbe4,timed_endpoints,62552
goldcrest_dbe4,wire_length_um,4.25087e+06
goldcrest_dbe_eco1,bench_channel_msps,75.0075
goldcrest_dbe_eco1,bench_steady_end_ns,222404
goldcrest_dbe_eco1,bench_steady_start_ns,22424.4
goldcrest_dbe_eco1,cell_area_um2,2.0149e+06
goldcrest_dbe_eco1,core_area_um2,4.56205e+06
goldcrest_dbe_eco1,die_area_um2,4.73286e+06
goldcrest_dbe_eco1,excepted_endpoints,390
goldcrest_dbe_eco1,exceptions,16
goldcrest_dbe_eco1,hold_slack_ns,0.019789
goldcrest_dbe_eco1,max_delays_ns,6.666
goldcrest_dbe_eco1,period_ns,6.666
goldcrest_dbe_eco1,power_mw,219.866
goldcrest_dbe_eco1,setup_slack_ns,0.304941
goldcrest_dbe_eco1,synth_cells,108550
goldcrest_dbe_eco1,timed_endpoints,76932
goldcrest_dbe_eco1,wire_length_um,5.65043e+06
goldcrest_dbe_lp,bench_channel_msps,75.0075
goldcrest_dbe_lp,bench_steady_end_ns,222484
goldcrest_dbe_lp,bench_steady_start_ns,22504.4
goldcrest_dbe_lp,cell_area_um2,1.94359e+06
goldcrest_dbe_lp,core_area_um2,4.56205e+06
goldcrest_dbe_lp,die_area_um2,4.73286e+06
goldcrest_dbe_lp,excepted_endpoints,392
goldcrest_dbe_lp,exceptions,16
goldcrest_dbe_lp,hold_slack_ns,0.013829
goldcrest_dbe_lp,max_delays_ns,6.666
goldcrest_dbe_lp,period_ns,6.666
goldcrest_dbe_lp,power_mw,196.548
goldcrest_dbe_lp,setup_slack_ns,0.270606
goldcrest_dbe_lp,synth_cells,99958
goldcrest_dbe_lp,timed_endpoints,77002
goldcrest_dbe_lp,wire_length_um,5.37757e+06
