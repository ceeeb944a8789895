name,figure,value
csip,bench_lanes,2
csip,bench_slot_cycles,7304
csip,cell_area_um2,14240.5
csip,core_area_um2,52029.4
csip,die_area_um2,54047.7
csip,excepted_endpoints,164
csip,exceptions,14
csip,hold_slack_ns,0.010668
csip,max_delays_ns,1.16257
csip,period_ns,1.16257
csip,power_mw,152.16
csip,setup_slack_ns,0.034054
csip,slot_lane_cycles,14608
csip,synth_cells,101075
csip,timed_endpoints,44742
csip,wire_length_um,599950
