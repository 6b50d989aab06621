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
