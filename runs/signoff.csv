name,figure,value
ivory_sch,bench_first_grant_cycles,11
ivory_sch,bench_grant_rate,0.6997
ivory_sch,bench_power_from_ns,16065.9
ivory_sch,bench_power_to_ns,26065.9
ivory_sch,cell_area_um2,9610.57
ivory_sch,core_area_um2,19315.6
ivory_sch,die_area_um2,20612.6
ivory_sch,die_aspect_ratio,2
ivory_sch,excepted_endpoints,346
ivory_sch,exceptions,14
ivory_sch,hold_slack_ns,0.007702
ivory_sch,max_delays_ns,1.25
ivory_sch,period_ns,1.25
ivory_sch,power_mw,57.4231
ivory_sch,setup_slack_ns,0.009654
ivory_sch,synth_cells,67902
ivory_sch,timed_endpoints,31958
ivory_sch,wire_length_um,590974
