name,figure,value
sdu_chip,bench_closure_drops,0
sdu_chip,bench_decision_cycles,54.66
sdu_chip,bench_line_cycles,63.99
sdu_chip,bench_power_from_ns,71772.4
sdu_chip,bench_power_to_ns,92203.3
sdu_chip,bench_pulse_error_cycles,0.962
sdu_chip,bench_record_drops,120
sdu_chip,cell_area_um2,1.63796e+06
sdu_chip,core_area_um2,3.79653e+06
sdu_chip,die_area_um2,7.18776e+06
sdu_chip,excepted_endpoints,6868
sdu_chip,exceptions,30
sdu_chip,hold_slack_ns,0.055293
sdu_chip,max_delays_ns,7.22
sdu_chip,period_ns,7.2727
sdu_chip,power_mw,123.632
sdu_chip,setup_slack_ns,0
sdu_chip,synth_cells,74751
sdu_chip,timed_endpoints,107707
sdu_chip,wire_length_um,5.97858e+06
sdu_chip_eco,bench_closure_drops,0
sdu_chip_eco,bench_decision_cycles,54.66
sdu_chip_eco,bench_line_cycles,63.99
sdu_chip_eco,bench_power_from_ns,71772.4
sdu_chip_eco,bench_power_to_ns,92203.3
sdu_chip_eco,bench_pulse_error_cycles,0.962
sdu_chip_eco,bench_record_drops,120
sdu_chip_eco,cell_area_um2,1.63796e+06
sdu_chip_eco,core_area_um2,3.79653e+06
sdu_chip_eco,die_area_um2,7.18776e+06
sdu_chip_eco,excepted_endpoints,6868
sdu_chip_eco,exceptions,30
sdu_chip_eco,hold_slack_ns,0.055293
sdu_chip_eco,max_delays_ns,7.22
sdu_chip_eco,period_ns,7.2727
sdu_chip_eco,power_mw,123.632
sdu_chip_eco,setup_slack_ns,0
sdu_chip_eco,synth_cells,74820
sdu_chip_eco,timed_endpoints,107707
sdu_chip_eco,wire_length_um,5.97876e+06
sdu_chip_s8,bench_closure_drops,0
sdu_chip_s8,bench_decision_cycles,56.66
sdu_chip_s8,bench_line_cycles,64
sdu_chip_s8,bench_power_from_ns,74092.4
sdu_chip_s8,bench_power_to_ns,93603.3
sdu_chip_s8,bench_pulse_error_cycles,0.962
sdu_chip_s8,bench_record_drops,519
sdu_chip_s8,cell_area_um2,1.81894e+06
sdu_chip_s8,core_area_um2,4.36187e+06
sdu_chip_s8,die_area_um2,7.97781e+06
sdu_chip_s8,excepted_endpoints,6862
sdu_chip_s8,exceptions,30
sdu_chip_s8,hold_slack_ns,0.087839
sdu_chip_s8,max_delays_ns,7.22
sdu_chip_s8,period_ns,7.2727
sdu_chip_s8,power_mw,143.159
sdu_chip_s8,setup_slack_ns,0
sdu_chip_s8,synth_cells,81689
sdu_chip_s8,timed_endpoints,120694
sdu_chip_s8,wire_length_um,7.00812e+06
