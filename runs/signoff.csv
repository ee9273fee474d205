name,figure,value
sdu_chip,cell_area_um2,1.63213e+06
sdu_chip,core_area_um2,3.79653e+06
sdu_chip,die_area_um2,7.18776e+06
sdu_chip,excepted_endpoints,4858
sdu_chip,exceptions,20
sdu_chip,hold_slack_ns,-0.004976
sdu_chip,max_delays_ns,8
sdu_chip,period_ns,7.2727
sdu_chip,power_mw,121.485
sdu_chip,setup_slack_ns,-0.007584
sdu_chip,synth_cells,74029
sdu_chip,timed_endpoints,106767
sdu_chip,wire_length_um,5.89442e+06
