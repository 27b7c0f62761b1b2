name,figure,value
ivory_sch,bench_first_grant_cycles,11
ivory_sch,bench_grant_rate,1
ivory_sch,bench_power_from_ns,16045.9
ivory_sch,bench_power_to_ns,26045.9
ivory_sch,cell_area_um2,9532.89
ivory_sch,core_area_um2,19315.6
ivory_sch,die_area_um2,20612.6
ivory_sch,die_aspect_ratio,2
ivory_sch,excepted_endpoints,346
ivory_sch,exceptions,14
ivory_sch,hold_slack_ns,0.007993
ivory_sch,max_delays_ns,1.25
ivory_sch,period_ns,1.25
ivory_sch,power_mw,57.4729
ivory_sch,setup_slack_ns,0.010095
ivory_sch,synth_cells,67609
ivory_sch,timed_endpoints,31948
ivory_sch,wire_length_um,587672
