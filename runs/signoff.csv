name,figure,value
seedeater,bench_factor_cycles,50925
seedeater,bench_lanes,4
seedeater,bench_slot_cycles,56072
seedeater,bench_timeslot_cycles,56075
seedeater,cell_area_um2,2.26685e+06
seedeater,core_area_um2,6.10717e+06
seedeater,die_area_um2,6.2142e+06
seedeater,excepted_endpoints,3386
seedeater,exceptions,10
seedeater,hold_slack_ns,0.027583
seedeater,lanes,4
seedeater,max_delays_ns,9.259
seedeater,period_ns,9.259
seedeater,power_mw,83.672
seedeater,setup_slack_ns,0.472313
seedeater,synth_cells,133747
seedeater,timed_endpoints,70122
seedeater,timeslot_cycles_at_8_lanes,30612.5
seedeater,wire_length_um,7.80131e+06
seedeater_eco,bench_factor_cycles,50925
seedeater_eco,bench_lanes,4
seedeater_eco,bench_slot_cycles,56072
seedeater_eco,bench_timeslot_cycles,56075
seedeater_eco,cell_area_um2,2.26764e+06
seedeater_eco,core_area_um2,6.10717e+06
seedeater_eco,die_area_um2,6.2142e+06
seedeater_eco,excepted_endpoints,3394
seedeater_eco,exceptions,10
seedeater_eco,hold_slack_ns,0.027665
seedeater_eco,lanes,4
seedeater_eco,max_delays_ns,9.259
seedeater_eco,period_ns,9.259
seedeater_eco,power_mw,83.6908
seedeater_eco,setup_slack_ns,0.472302
seedeater_eco,synth_cells,133819
seedeater_eco,timed_endpoints,70138
seedeater_eco,timeslot_cycles_at_8_lanes,30612.5
seedeater_eco,wire_length_um,7.81177e+06
seedeater_grade,bench_factor_cycles,50925
seedeater_grade,bench_lanes,4
seedeater_grade,bench_slot_cycles,56072
seedeater_grade,bench_timeslot_cycles,56075
seedeater_grade,cell_area_um2,2.28984e+06
seedeater_grade,core_area_um2,6.10717e+06
seedeater_grade,die_area_um2,6.2142e+06
seedeater_grade,excepted_endpoints,3394
seedeater_grade,exceptions,10
seedeater_grade,hold_slack_ns,0.078293
seedeater_grade,lanes,4
seedeater_grade,max_delays_ns,8.68
seedeater_grade,period_ns,8.68
seedeater_grade,power_mw,89.3965
seedeater_grade,setup_slack_ns,0.483344
seedeater_grade,synth_cells,135347
seedeater_grade,timed_endpoints,70142
seedeater_grade,timeslot_cycles_at_8_lanes,30612.5
seedeater_grade,wire_length_um,7.90015e+06
seedeater_metal,bench_factor_cycles,50925
seedeater_metal,bench_lanes,4
seedeater_metal,bench_slot_cycles,56072
seedeater_metal,bench_timeslot_cycles,56075
seedeater_metal,cell_area_um2,2.31645e+06
seedeater_metal,core_area_um2,6.10717e+06
seedeater_metal,die_area_um2,6.2142e+06
seedeater_metal,excepted_endpoints,3394
seedeater_metal,exceptions,10
seedeater_metal,hold_slack_ns,0.075993
seedeater_metal,lanes,4
seedeater_metal,max_delays_ns,8.68
seedeater_metal,period_ns,8.68
seedeater_metal,power_mw,89.6903
seedeater_metal,setup_slack_ns,0.186501
seedeater_metal,synth_cells,135063
seedeater_metal,timed_endpoints,70146
seedeater_metal,timeslot_cycles_at_8_lanes,30612.5
seedeater_metal,wire_length_um,8.00862e+06
seedeater_spare,bench_factor_cycles,50925
seedeater_spare,bench_lanes,4
seedeater_spare,bench_slot_cycles,56072
seedeater_spare,bench_timeslot_cycles,56075
seedeater_spare,cell_area_um2,2.31701e+06
seedeater_spare,core_area_um2,6.10717e+06
seedeater_spare,die_area_um2,6.2142e+06
seedeater_spare,excepted_endpoints,3394
seedeater_spare,exceptions,10
seedeater_spare,hold_slack_ns,0.085905
seedeater_spare,lanes,4
seedeater_spare,max_delays_ns,8.68
seedeater_spare,period_ns,8.68
seedeater_spare,power_mw,89.315
seedeater_spare,setup_slack_ns,0.414881
seedeater_spare,synth_cells,135213
seedeater_spare,timed_endpoints,70142
seedeater_spare,timeslot_cycles_at_8_lanes,30612.5
seedeater_spare,wire_length_um,7.88703e+06
