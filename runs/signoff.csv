name,figure,value
xpic_beam,bench_throughput_msps,320
xpic_beam,cell_area_um2,529377
xpic_beam,core_area_um2,1.65386e+06
xpic_beam,die_area_um2,1.69028e+06
xpic_beam,excepted_endpoints,18
xpic_beam,exceptions,11
xpic_beam,hold_slack_ns,0.106677
xpic_beam,max_delays_ns,6.25
xpic_beam,period_ns,6.25
xpic_beam,power_mw,135.954
xpic_beam,setup_slack_ns,0.05161
xpic_beam,synth_cells,27445
xpic_beam,timed_endpoints,24830
xpic_beam,wire_length_um,2.03446e+06
xpic_top,bench_throughput_msps,1280
xpic_top,cell_area_um2,632037
xpic_top,core_area_um2,1.23109e+06
xpic_top,die_area_um2,8.22566e+06
xpic_top,excepted_endpoints,1432
xpic_top,exceptions,17
xpic_top,hold_slack_ns,0.118327
xpic_top,max_delays_ns,6.25
xpic_top,period_ns,6.25
xpic_top,power_mw,593.867
xpic_top,setup_slack_ns,0.08266
xpic_top,synth_cells,30897
xpic_top,timed_endpoints,31066
xpic_top,wire_length_um,2.52483e+06
