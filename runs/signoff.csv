name,figure,value
goldcrest_dbe,cell_area_um2,2.01789e+06
goldcrest_dbe,core_area_um2,4.56205e+06
goldcrest_dbe,die_area_um2,4.73286e+06
goldcrest_dbe,hold_slack_ns,0.026753
goldcrest_dbe,period_ns,6.666
goldcrest_dbe,power_mw,219.291
goldcrest_dbe,setup_slack_ns,0.293474
goldcrest_dbe,synth_cells,108320
